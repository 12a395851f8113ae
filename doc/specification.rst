Specification
=============

Demmin-RX receives the two fiber lanes of one Camera Link HS F-protocol camera port from the dual-lane
SerDes PHY, corrects burst errors with the superframe FEC, and delivers the reassembled packets on a
256-bit AXI4-Stream. It is one flat block in IHP SG13G2 with an L-shaped outline, clocked at 128.90625 MHz
(10.3125 Gbaud / 80, 7.757 ns in the constraints), with sixteen single-port SRAM macros of 64 words by
64 bits (RM_IHPSG13_1P_64x64_c2_bm_bist). The chip places two copies, so nothing in the block depends on
its ring position or its place on the chip.

The ports, the register map and the rules seen at the ports are given in *Interface*. What chip
integration needs is in *Integration*.

Structure
---------

Each lane is an ``rx_lane`` (``u_lane0``, ``u_lane1``) of a front end, a frame buffer, a burst locator, a
located-superframe queue and a readout. The aligner, the splice, the memory BIST and the ring logic are
shared.

================ ================================= ===========================================================
Unit             Module                            Function
================ ================================= ===========================================================
Front end        ``lane_front_end``                input register, gearbox to 128-bit rows, hunt and lock,
                                                   PN removal, four syndromes, row writes
Burst locator    ``burst_locator``,                four error-trapping searchers of ``SEARCH_WIDTH``
                 ``fec_searcher``                  positions a cycle
Frame buffer     ``frame_buffer``,                 four banks of two macros, 256 rows of 128 bits a lane
                 ``bank_channel``, ``sram_64x64``
Queue            ``sf_queue``                      located superframes, four entries, with drop counts
Readout          ``lane_readout``                  read-ahead, correction, block cut, sync header,
                                                   descrambler, marker detection
Aligner          ``lane_aligner``                  pairs the lanes' superframes and starts both readouts
Splice           ``splice`` and ``splice_*``,      block decode, packet assembly, CRC check and FCS removal,
                 ``crc32_*``, ``skid_buffer``      beat packing, output skid buffer
Memory BIST      ``mbist``                         March C-, one bank of each lane at a time
Ring             ``ring_node``, ``register_file``  byte ring node and registers in the ring domain
Crossings        ``config_sync``, ``status_sync``  configuration to the core, status snapshots to the ring
Counters         ``event_counters``                event counters in the core domain
Test clocks      ``test_clocks``                   four clock roots a domain, selected by ``scan_mode``
Wrappers         ``clock_gate``, ``clock_mux``,    the only modules that name kit cells or macros
                 ``sync_cell``, ``reset_sync``,
                 ``sram_64x64``
================ ================================= ===========================================================

Data moves in this order. The front end writes each superframe as 66 rows into the lane's frame buffer
while it accumulates the four codeword syndromes. When the last row is in, the locator searches the four
codewords during the next superframe time. The located superframe enters the queue. Once the other lane's
partner superframe is also located, the aligner starts both readouts in the same cycle. Each readout
delivers two corrected and descrambled 66-bit blocks a cycle, and the splice takes the four blocks of the
two lanes in stream order and packs the packets into beats.

Line format
-----------

Lane words and superframes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane delivers 80-bit words. Bit 0 of a word is the first bit received, and the bits of successive
valid words form one continuous bit stream. A cycle with the lane's valid low carries no bits.

===================== =========================================================================
Item                  Value
===================== =========================================================================
Superframe            8,448 bits = 105.6 lane words = 66 rows of 128 bits
Row *r*               superframe bits 128 *r* to 128 *r* + 127, row bit *b* = superframe bit
                      128 *r* + *b*
Transcoded block *k*  superframe bits 65 *k* to 65 *k* + 64, *k* = 0 to 127
Data                  bits 0 to 8,319 (128 blocks)
Parity                bits 8,320 to 8,447
Phase                 five superframes are 528 words, so the boundary moves by 48 bits a
                      superframe and its place in the word repeats every 528 cycles
===================== =========================================================================

Codewords
~~~~~~~~~

Codeword *c* (0 to 3) holds superframe bits 4 *j* + *c* for *j* = 0 to 2,111, and codeword bit *j* is
superframe bit 4 *j* + *c*. Bits 0 to 2,079 are data and bits 2,080 to 2,111 parity. In row *r*, codeword
*c* owns the row bits 4 *m* + *c* (*m* = 0 to 31), which are its bits 32 *r* + *m*. The parity row is
row 65.

Codeword bit *j* is the coefficient of x\ :sup:`2111-j`. The generator is g(x) = x\ :sup:`32` +
x\ :sup:`23` + x\ :sup:`21` + x\ :sup:`11` + x\ :sup:`2` + 1 (IEEE 802.3, Clause 74), and a codeword is a
multiple of g(x). The code is systematic: the parity is x\ :sup:`32` d(x) mod g(x) for the data
polynomial d(x), and parity bit 2,080 is the coefficient of x\ :sup:`31`.

PN-2112
~~~~~~~

Every codeword on the line is XORed with the same 2,112-bit sequence *p*\ :sub:`j`, as in IEEE 802.3
Clause 74. A 58-bit register S is all ones for *j* = 0. For each *j*, *p*\ :sub:`j` = S[57] XOR S[38],
then S becomes {S[56:0], *p*\ :sub:`j`}. The line bit is the codeword bit *j* XOR *p*\ :sub:`j`. The
sequence starts with 39 zeros. The front end removes it from every row before the syndromes and before
the row is written, so the frame buffer holds PN-free bits. Without it a candidate boundary a few bits
off the true one can pass the hunt's test (see `Candidates off the boundary`_).

Syndrome
~~~~~~~~

The syndrome of a codeword is s = r(x) mod g(x) for the PN-free received polynomial r(x). The front end
accumulates it a row at a time, s ← (s x\ :sup:`32` + Σ\ :sub:`m` bit(32 *r* + *m*)
x\ :sup:`31-m`) mod g(x) over rows 0 to 65. A zero syndrome means no error.

Transcoded blocks and scrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 65 *k* of the superframe is block *k*'s transcode bit (0 for a data block, 1 for a control block).
Bits 65 *k* + 1 to 65 *k* + 64 are its scrambled payload bits 0 to 63. The scrambler is the
self-synchronous x\ :sup:`58` + x\ :sup:`39` + 1 over the payload bits of one lane, continuous across
blocks and superframes: the transmitter sends *y*\ :sub:`i` = *d*\ :sub:`i` XOR *y*\ :sub:`i-39` XOR
*y*\ :sub:`i-58`, and the readout recovers *d*\ :sub:`i` = *y*\ :sub:`i` XOR *y*\ :sub:`i-39` XOR
*y*\ :sub:`i-58`. Transcode bits are not scrambled. The first 58 payload bits after a break in the
received sequence depend on bits that the readout has not seen.

Blocks inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

Between the readout and the splice a block is 66 bits. Bits 1:0 are the sync header in transmission
order: a data block has bit 0 = 0 and bit 1 = 1, a control block bit 0 = 1 and bit 1 = 0. Bits 65:2 are
the descrambled payload bits 0 to 63. Payload byte *m* is payload bits 8 *m* to 8 *m* + 7, with bit
8 *m* as its least significant bit. The type of a control block is its byte 0.

============================ =================== =========================================================
Block                        Type (byte 0)       Contents
============================ =================== =========================================================
Data                         none                eight packet bytes
Start                        0x78                bytes 1 to 7 are packet bytes 0 to 6
Terminate with *n* bytes     0x87, 0x99, 0xAA,   bytes 1 to *n* are the packet's last *n* bytes
(*n* = 0 to 7)               0xB4, 0xCC, 0xD2,   (the transmitter sends the others as zero)
                             0xE1, 0xFF
Idle                         0x1E                other bytes zero
Lane marker                  0x4B                byte 1 = 0x5A, bytes 2 to 7 zero
Other control                any other           dropped
============================ =================== =========================================================

The receiver recognizes a lane marker by its type and byte 1.

Packets
~~~~~~~

A packet of bytes *b*\ :sub:`0` to *b*\ :sub:`n-1` is sent as a start block, zero or more data blocks and
a terminate block. Its last four bytes are the IEEE 802.3 frame check sequence (CRC-32, reflected,
initial value all ones, final complement, low byte first) over *b*\ :sub:`0` to *b*\ :sub:`n-5`. A
packet spans at least three blocks, so *n* ≥ 15 and it carries at least 11 bytes after the FCS is
removed. A start may follow a terminate directly. The splice flags a shorter packet (start and terminate
only) with the error flag.

Striping and lane markers
~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter stripes the block stream round robin: stream block 2 *n* goes on lane 0 and 2 *n* + 1 on
lane 1. Superframe pair *k* is the *k*-th superframe of each lane. Lane 0 carries stream blocks
2(128 *k* + *m*) and lane 1 blocks 2(128 *k* + *m*) + 1, where *m* = 0 to 127 is the slot.

The transmitter sends lane markers under three rules:

* a marker stands in the same slot of both superframes of a pair;
* only a slot that would carry idle on both lanes gets a marker;
* two pairs with markers are at least two pairs apart, so markers come at most every other pair.

The last rule keeps the aligner from pairing a superframe with its partner's neighbour. At 600 ns of skew
(77.3 cycles) a neighbour ends 105.6 - 77.3 = 28.3 cycles from the marker superframe, inside the pairing
window, but it carries no marker.

Front end
---------

Rows and syndromes
~~~~~~~~~~~~~~~~~~

The lane word is registered at the pins (``lane_data``, ``lane_valid`` and the lane enable). A gearbox
packs the valid words into 128-bit rows, 0.625 rows a cycle at line rate. A row goes into a row register,
loses its PN bits, and updates the four syndromes. A word that holds a superframe boundary closes the
ending superframe's last row with its first bits and opens the next row with the rest in the same cycle.
At the end of row 65 the syndromes and a descriptor (start row, the value of ``now``, dropped, locked)
go to the locator and the queue.

Hunt and lock
~~~~~~~~~~~~~

The lane tests one candidate boundary at a time. A superframe passes when all four codewords are
correctable, which means a zero syndrome or a syndrome that the locator traps to a burst inside the
codeword. The rules are:

* The first candidate starts at the first bit of the first valid word accepted after reset or after the
  lane is enabled. Words before the enable are not accepted.
* The locator judges every superframe, so the decision comes about 101 cycles after its end.
* While hunting, a failed superframe makes the gearbox drop one bit of the next word, which moves the
  boundary one bit later. The superframe that was being gathered when the slip came is discarded, so a
  failed candidate costs two superframe times.
* Four consecutive passing superframes lock the lane.
* While locked, four consecutive superframes with an uncorrectable codeword lose the lock, and the
  gearbox slips one bit as for a failed candidate.
* Disabling the lane (CONTROL or memory BIST) unlocks it at once and restarts the gearbox.

A wrong candidate thus needs four passes in a row. From reset the hunt passes at most 8,448 candidates
of two superframe times each, so lock takes at most 1.78 million cycles (13.8 ms). When the stream
starts on a boundary, the lane locks as the locator's result for the fourth superframe arrives, before
the fifth superframe ends. Only superframes that end while the lane is locked are queued, so the fifth
is the first that the readout sees.

Candidates off the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate *d* bits off the boundary sees the codewords interleaved differently. With *d* = -1 (one bit
early), candidate codewords 1 to 3 are true codewords 0 to 2, and candidate codeword 0 is true codeword 3
shifted by one position: it gains the previous superframe's last bit and loses its own last parity bit.
The shift of a cyclic codeword is still a codeword, so without PN-2112 the syndrome is zero or a single
error at either end whenever the bits at the ends allow it. Such a candidate would pass half of all
superframes, and one bit late a candidate would pass whenever block 0 is a data block.

With PN-2112 the shifted codeword meets a shifted copy of the sequence, and the difference leaves a
constant in its syndrome. The syndrome of a candidate codeword is an affine function of the line bits.
The reference model computes its constant part by sending a line of all-zero data (PN only) and its
linear part by sending each unit data word of the three superframes that the window touches (3 × 4 ×
2,080 codewords), one at a time and without PN. The linear part spans two dimensions for offsets of one
to four bits (the two end bits of the shifted codeword) and four for eight bits, so each shifted codeword
can take only 4 or 16 syndromes. The model tests each against the locator's trap condition.

======== =================== =========== =============== ===================== ======================
Offset   Shifted codewords   Constant    Values each     Trappable or zero     Trappable or zero
(bits)                                   can take        with PN-2112          without PN-2112
======== =================== =========== =============== ===================== ======================
-1       0                   0x035357CD  4               0                     2 of 4
-2       0, 1                0x035357CD  4               0                     2 of 4
-3       0, 1, 2             0x035357CD  4               0                     2 of 4
-4       all four            0x035357CD  4               0                     2 of 4
-8       all four            0x82AAF829  16              0                     4 of 16
+1       3                   0x06A6AF9A  4               0                     2 of 4
+2       2, 3                0x06A6AF9A  4               0                     2 of 4
+3       1, 2, 3             0x06A6AF9A  4               0                     2 of 4
+4       all four            0x06A6AF9A  4               0                     2 of 4
+8       all four            0x0BEBF0AE  16              0                     4 of 16
======== =================== =========== =============== ===================== ======================

On an error-free line no candidate 1, 2, 3, 4 or 8 bits off the boundary can pass, for any data.

With a correctable burst in every codeword, the burst adds a syndrome that the locator could trap, and
the sum is no longer a fixed set. The model measured the pass rate over 99,996 random superframes of
data blocks, each codeword with a random burst of 1 to 11 bits:

======== =========================== ============================================
Offset   Superframes passed          Shifted codewords found correctable
======== =========================== ============================================
0        99,996                      all
-1       3 (3.0e-5)                  3
+1       5 (5.0e-5)                  5
±2       0                           3 to 10 each
±3       0                           3 to 10 each
±4       0                           3 to 10 each
±8       0                           27 to 40 each
======== =========================== ============================================

A shifted codeword with a burst is correctable with odds of 3e-5 to 1e-4 at one to four bits and 3e-4 at
eight, below the 5.0e-4 of a random syndrome (2,153,471 trappable values in 2\ :sup:`32`). Lock needs
four passes in a row, so a candidate one bit off locks with odds below (5e-5)\ :sup:`4` = 6e-18. The
model's off-boundary analysis and its self-test repeat both results, and the directed case that starts
the lanes one and three bits before a boundary checks the hunt in the RTL.

Writes and the reserve check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row is written only while it is free, which means that the readout has released it: the row lies less
than 256 rows ahead of the readout's 9-bit count of released rows (``rd_free_row``). A superframe stops
being written at its first row that is not free and is dropped, and if it ends while locked its
descriptor is queued as dropped. Otherwise its rows are written as they come, also while hunting, and its
66 rows are committed (the write pointer advances by 66) when its last row is in and it ended while
locked. An uncommitted superframe's rows are overwritten by the next one. Row *r* of the buffer lives in
bank *r* mod 4 at address *r* div 4, and row pointers are 8-bit row numbers mod 256.

A row waits in a two-row write buffer while the readout holds its bank. The two rows held lie in
different banks, so when the older row's bank is being read and both rows are held, the newer row is
written. Writing the older row first would not do under backpressure: a readout that reads every other
cycle meets the older row's bank at each read, and the rows would drain at half a row a cycle against
the 0.625 that arrive. No row waits two cycles, because the readout never takes a bank two cycles
running.

Burst locator
-------------

Each of the four searchers does error trapping on one codeword. It keeps the syndrome as its feedback
sequence, steps ``SEARCH_WIDTH`` (*W*) positions a cycle (a 32 by 32 GF(2) matrix, about five XOR levels),
and tests the *W* positions of each step in the cycle after the register. At position *k* the residue
is s x\ :sup:`-k` mod g(x). A trap is a residue with bits 31 to 11 zero and bit 0 set, and it is taken
only where the burst stays inside the codeword (*k* + deg t ≤ 2,111).

The error is then e(x) = x\ :sup:`k` t(x). The locator reports ``loc_pos`` = *k* and ``loc_pattern``
bit *i* = coefficient of x\ :sup:`k+i`, so codeword bit 2,111 - (*k* + *i*) is flipped where pattern bit
*i* is set. A nonzero syndrome without such a trap makes the codeword uncorrectable.

The 2,153,471 bursts of 1 to 11 bits inside the codeword have distinct syndromes, so a syndrome has at
most one trap in range and the search order does not matter. A codeword with two bursts is flagged
uncorrectable in about 97.5% of cases with random lengths of 1 to 11 bits, and in 99.76% of cases with
two 11-bit bursts (model, 200,000 errors each). Otherwise it looks like a single burst elsewhere and is
miscorrected, and the packet's FCS then flags the packet. The code's own weight structure sets these
figures, not the design.

A search takes a load cycle, whose window tests only *k* = 0, then ceil(2,111 / *W*) steps and a result
register: ceil(2,112 / *W*) + 2 cycles, 98 at *W* = 22 and 68 at *W* = 32. Both are within the 105.6
cycles of a superframe, so a search always ends before the next one starts. *W* is chosen for the cell
count among the values at which the latency table closes (section `Size`_).

Frame buffer
------------

Each lane has 256 rows of 128 bits, 3.9 superframes. Bank *b* is two macros side by side, bits 63:0 in
the lower one (half 0) and bits 127:64 in the upper one (half 1), with its own clock gate. Its channel
holds the address, control and write-data input registers, capture flops at the macros' A_DOUT pins and
the BIST comparator. A read issued in cycle *t* returns its row in cycle *t* + 4.

Reads win a bank. The frame buffer refuses a write (``wr_ready`` low) only when a read in the same cycle
goes to the same bank. If writes won instead, the in-order reader would lock to the write rotation
at 0.625 rows a cycle and a backlog would never drain. While the memory BIST holds the banks, functional
writes are dropped and functional reads return rows without data.

Reserve
~~~~~~~

The readout of the later lane's located superframe starts 101 cycles after that superframe's last word
(section `Latency`_). Until then the lane holds the located superframe (66 rows) and the 63 rows of the
next one that arrive in those 101 cycles at 0.625 rows a cycle, 129 rows in all. The earlier lane holds
0.625 rows more for each cycle of skew. With the readouts stopped no row is released while rows keep
arriving, so the earlier lane absorbs as many cycles of fully stopped output as its free rows divided by
0.625, before a row finds no free row and its superframe is dropped. Each cycle of skew therefore costs
one cycle of stop.

=============================================== ===================== =====================
Figure                                          600 ns, no gaps       Widest skew that pairs
=============================================== ===================== =====================
Skew (cycles)                                   77.3                  86
Rows held by the later lane                     129                   129
Rows held by the earlier lane                   177                   183
Rows free in the earlier lane                   79                    73
Fully stopped output absorbed (cycles)          126                   117
Longest stop without loss, measured (cycles)    136 at 77             128 at 85
=============================================== ===================== =====================

The derivation holds for paired lanes that start each pair as its later superframe is located. The
skip and give-up rules of section `Aligner`_ act only on dropped and void heads and on unpaired lanes,
and a paired lane drops a superframe that fits only when its partner was dropped, so they leave it
unchanged. The aligner's unit testbench counts the rows of each lane and finds peaks of 183 and 129
rows with the lanes paired 86 cycles apart.

The measured stops come from the stop search (``scripts/stop_search.py`` on the testbench's
``+test=stop``). It stops ``m_axis_tready`` once for 100 to 150 cycles at 36 phases of the later lane's
superframe, with either lane later, after the lanes have paired at 77 cycles of lane delay with 8 or 0
gap cycles in the later lane only. The measured stop is longer than the derived one because the
splice's queue and output stages take blocks for some cycles after ``m_axis_tready`` falls, while the
derivation counts the stop at the readouts.

Queue
-----

Each lane's queue holds the located superframes in four entries, with their times, their superframe
numbers, whether they are uncorrectable or void and the burst of each codeword. A dropped superframe
holds no rows and takes no entry. A run of dropped superframes is kept as a count in front of the next
kept superframe, or at the tail, and the head shows it as one dropped superframe for each count. A void
superframe (section `Partner decisions`_) holds its rows and an entry. The lane shows it to the aligner
as dropped, and its skip releases its rows.

A run has no length limit, because ``m_axis_tready`` may stay low for any time. The count is 8 bits wide
and wraps, and a flag that is set when it wraps keeps a run of 256 or more from showing as empty. The
flag is cleared when the count is taken down through zero. A run of *n* is therefore shown as *n*
dropped heads for *n* < 512 and as 256 + (*n* mod 256) otherwise, which is *n* modulo 256 in every case.
While the lanes are paired the aligner takes nothing from the open run at the tail, so its count changes
only with arrivals, and runs of equal length show equal numbers of dropped heads in both lanes.

The queue also reports whether it holds a dropped superframe, in a count or on its way from the front
end, for the pairing rule of section `Aligner`_.

Readout
-------

The readout reads the 65 data rows of a located superframe, one row a cycle, and never the parity row.
While the search runs it reads the first four rows of the head superframe into its read-ahead, so a
start finds rows 0 and 1 ready and the SRAM access, the channel registers and bank waits are off the
latency path.

For each correctable codeword with a nonzero syndrome, the pattern becomes a mask on at most two rows.
The codeword that is uncorrectable passes as received, and the other codewords of the same superframe
are still corrected. The readout cuts two 65-bit blocks a cycle, restores the sync header from the
transcode bit and descrambles the payload.

Blocks are marked bad (``blk_bad``) as follows:

* every block of a superframe with an uncorrectable codeword;
* block 0 of the first superframe read after a discontinuity, which is reset, loss of lock, a skip or a
  bad superframe, because its first 58 payload bits depend on bits that were not read.

The readout reports the first lane marker of a superframe (``marker_seen``, ``marker_slot``) with
``read_done``, only from blocks not marked bad and only for a superframe without an uncorrectable
codeword. With ``sf_deliver`` low it reads the superframe without passing its blocks on.

A marker in block 0 of a superframe read after a discontinuity cannot be seen. The lane therefore
reports its head superframe to the aligner as bad (``sf_bad``) when it has an uncorrectable codeword or
when the readout will mark its block 0 bad.

When the lane's enable falls (CONTROL, or a memory BIST start), the readout stops delivering in that
cycle and reads the rest of the superframe without delivery, so that every row of it is released. A BIST
takes the banks one cycle after the enable falls, and rows read from then on carry no data, so none of
them may reach the splice.

Aligner
-------

The aligner keeps a free-running 12-bit cycle count ``now``. A superframe's time is the value of
``now`` when its last row was taken, and time differences are taken as signed 12-bit numbers. The
pairing window *W* is 86 cycles (section `Pairing window`_). A superframe of a lane ends at least 105
cycles after the one before it.

Unpaired, each lane's readout reads its superframes alone, one at a time and without delivery, until one
reports a marker. A lane skips a dropped head only when its readout is idle and its last result has been
taken, so the head after a marker superframe stays in the queue while the lane waits. The lane with a
marker waits with the marker's slot and time. Two waiting marker superframes pair the lanes when their
slots are equal, their times differ by at most *W* and neither lane holds a dropped superframe, counting
one whose drop is decided in that cycle. Otherwise a waiting lane gives up its marker and reads on:

* when the other lane is also waiting and this marker is the older one (both on a tie);
* when the other lane has read a superframe without a marker that ended more than *W* - 105 = -19
  cycles after this marker, because no later superframe of that lane ends inside the window;
* when the marker has waited 1,024 cycles, which keeps the 12-bit differences unambiguous.

A waiting lane reads nothing. The second rule ends a wait as soon as the other lane has read its
superframes up to the end of the window, so that with ``m_axis_tready`` high a waiting lane never fills
its buffer.

Paired, the aligner decides once both readouts are idle and both lanes have a head ready. The two
queues then hold the same sequence of superframes (section `Partner decisions`_), so every decision
takes the head of each lane. The rules while paired are:

* Two kept heads start in the same cycle with delivery on.
* When either head is dropped or void, both heads are skipped. A dropped head of the open run at the tail
  of its queue is not ready until a kept superframe closes the run.
* Each skip of lane 0 counts one pair in DROPPED and cuts the packet in progress. Lane 0 holds one
  superframe of every pair, so its skips give the pairs lost modulo 256 at any length of stop.
* When both superframes of a pair are good and their first markers differ (one has none, or the slots
  differ), the aligner counts a marker alarm, cuts the packet in progress and unpairs. A lane whose
  superframe had a marker waits with it at once, so it can start the next pairing.
* A pair in which either lane reports its superframe bad (section `Readout`_) is delivered and its
  markers are not compared.
* Loss of lock in either lane, or a running memory BIST, unpairs and cuts. While it lasts, every located
  superframe of both lanes is skipped.

A cut is issued only when both readouts are idle, so it never falls inside a pair being delivered.

Partner decisions
~~~~~~~~~~~~~~~~~

While the lanes are paired, each superframe is kept or dropped in both lanes alike. Each front end
numbers its locked superframe ends with a 2-bit count, which travels with the superframe through the
queue. The aligner records the number and the decision of each lane's last end, and at the pairing it
takes the difference between the numbers of the two marker superframes, which gives the number of
every later superframe's partner. A lane that ends a superframe after its partner, or lane 1 when both
end in the same cycle, takes the partner's decision in place of its own:

==================== ======================= ==========================================================
Partner              Own rows                Decision
==================== ======================= ==========================================================
dropped              any                     dropped, no rows committed
kept                 all written             kept
kept                 one did not fit         void: its 66 rows are committed, rows are written only
                                             where they fit, and the aligner skips it
==================== ======================= ==========================================================

At any skew within the window a superframe's partner ends less than a superframe time before or after
it, so the other lane's last end is the partner or the superframe before it, and two bits tell them
apart. A void superframe keeps the committed rows of the two lanes equal, so both buffers account for
the same superframes.

The lanes stay in step because the heads of the two queues are partners from the pairing on and both
queues hold the same sequence of entries and counts:

* At the pairing both heads are the superframes after the marker pair, because a waiting lane neither
  reads nor skips. Neither lane holds a dropped superframe, so each superframe queued in either lane has
  an entry of its own, and the partner of one that has ended in one lane only takes that lane's decision
  when it ends.
* Every superframe that ends later is kept, void or dropped alike in both lanes, so an entry in one lane
  stands against an entry in the other and a run against a run of the same length.
* The count of a run changes only with arrivals while the run is open, so equal runs show equal numbers
  of dropped heads.
* Every decision takes one head from each lane.

No decision while paired depends on the superframes' times, so the skew may move anywhere within the
window through valid gaps.

Pairing window
~~~~~~~~~~~~~~

The PHY's receive buffer drops and inserts words for clock compensation, so either lane's valid can be
low for a cycle here and there. A gap in the later lane adds its length to the skew unless the earlier
lane has a gap of the same length at the same point of the data. Gaps at about the same time in both
lanes hold the later lane back on bits that the earlier lane sent up to 77 cycles before, so for those
bits the skew grows by the gap. A superframe's time is a whole cycle count, so two superframes sent
together whose ends lie *S* cycles apart get times that differ by *S* rounded down or up. The window must
therefore be at least the largest skew, gaps included, rounded up.

=========================================== =============== ==============================
Figure                                      Cycles          Derivation
=========================================== =============== ==============================
Lane skew                                   77.3            600 ns / 7.757 ns
Valid gaps held back on the later lane      8               whole cycles
Skew with gaps                              85.3
Window *W*                                  86              the skew with gaps, rounded up
Margin over 600 ns                          8.7             *W* - 77.3
=========================================== =============== ==============================

The argument of section `Striping and lane markers`_ holds for any *W* below 105.6 cycles. At a skew of
*S* cycles a marker superframe's neighbour in the other lane ends 105.6 - *S* cycles away (19.6 at 86),
inside the window, but carries no marker. The next marker superframe of the other lane ends at least
211.2 - *S* cycles away (125.2 at 86), beyond the window.

Splice
------

The splice takes up to two block pairs a cycle in stream order (lane 0 block, lane 1 block, lane 0 block,
lane 1 block). Each block is decoded as data, start, terminate or fill. Fill is idle, a lane marker,
any other control type, or a block with a broken sync header, and all four are treated alike.

================== ================================= =============================================
Block              Inside a packet                   Outside a packet
================== ================================= =============================================
Start              ends the packet early, then       opens a packet with its seven bytes
                   opens a new one
Data               appends eight bytes               opens an orphan run, or extends one
Terminate          appends *n* bytes and ends the    ends an orphan run, or forms one by itself
                   packet
Fill               ends the packet early             dropped, or ends an orphan run
================== ================================= =============================================

A packet that ends with a terminate leaves without its last four bytes (the FCS). Its last beat has
``tuser`` set when the FCS is wrong, when any of its blocks was marked bad, or when it had no data block.
The FCS check covers the whole terminate block, so a terminate whose bytes after the packet's last byte
are not zero fails it. A packet of a start and a terminate alone leaves with ``tuser`` and its bytes
less four, like any other. Only a packet's start, data and terminate blocks carry its bad flag, so a
fill block marked bad has no effect.

A packet that ends early (a start or fill inside it, or a cut) leaves with every byte received except the
last four, which might have been the FCS, and with ``tuser`` set. An orphan run (data blocks or a
terminate outside a packet) leaves as one beat with ``tkeep`` zero, ``tlast`` and ``tuser`` when a
terminate, start, fill or cut ends it. A cut while no packet or orphan run is open does nothing.

Packets are packed into beats of 32 bytes, packet byte 32 *i* + *m* in byte *m* of beat *i*, with
``tkeep`` contiguous from byte 0 and bytes outside ``tkeep`` zero. Every packet starts a new beat.

After a reset the splice's first beat is the abort beat (``tvalid``, ``tlast`` and ``tuser`` set,
``tkeep`` and ``tdata`` zero), which ends any packet that a consumer saw begin before the reset. The skid
buffer offers it from the first clock edge after the reset ends, so the second edge is the earliest that
takes it.

The output register is a two-entry skid buffer under the pins, so that ``m_axis_tready`` loads only its
control. Backpressure reaches the readouts through ``pair_ready`` with three cycles of lag, which the
splice's queue absorbs, and stops both readouts together.

Throughput
----------

Both lanes' superframes carry 256 blocks, 2,048 bytes, every 105.6 cycles. Long packets need 64 beats
per pair (60.6% of cycles). The shortest packets (three blocks, 11 bytes out) need 256 / 3 = 85.3 beats
per pair (80.8% of cycles), and the splice takes one packet end per pass over an entry, so it needs
85.3 passes per pair as well. The readout reads one row a cycle, against the 0.616 rows a cycle that
line rate needs, and the splice emits one beat a cycle, so a backlog drains. The testbench's sustained
workload measures 105.6 cycles per superframe pair.

Latency
-------

Latency runs from the rising edge that samples the later lane's last superframe word at the pins (E0) to
the edge that samples the beat carrying the pair's first block with ``tvalid`` and ``tready`` high. At
*W* = 22 it is 110 cycles against the limit of 112.

========================================================== ============ ========
Stage                                                      Edges        Cycles
========================================================== ============ ========
Front end: input register, row register, final syndromes   E0 to E2     3
and descriptor
Locator: load, windows 1 to 96, result register            E3 to E100   98
Aligner: start of both readouts                            E101         1
Readout: rows 0 and 1 from the read-ahead, correction,     E102 to E105 4
block cut, descrambler
Wire register toward the splice                            E106         1
Splice: decode, pack, emit, and skid buffer                E107 to E109 3
Total, beat sampled at E110                                             110
========================================================== ============ ========

The first beat of a pair that starts with a packet needs lane 0 blocks 0 to 2 and lane 1 blocks 0 and 1,
which lie in rows 0 and 1 of each lane, already in the read-ahead. The testbench prints
``FIGURE latency_cycles``, the largest value over the pairs whose lane 0 block 0 is a start or data block,
in runs without backpressure, and its workload run measures the same 110 cycles on the RTL. At *W* = 32
the locator row is 68 cycles and the total 80.

The splice's three cycles hold for a packet that reaches an empty splice. A queue entry that ends two
packets takes two passes, so a packet behind it can leave one cycle later, and the splice's unit
testbench has seen at most two such cycles lost behind earlier input. The table counts the path without
contention, as the requirement does.

Size
----

The plan estimated about 31,000 cells with about 6,000 flops. Synthesis of the complete RTL at *W* = 22
gives 67,173 cells with 12,445 flops (run record *CI run of cb09b2f*). Most of the flops beyond the
estimate are in the splice, the readouts' row entries and windows, the bank channels' registers and the
front ends, none of which depend on *W*. The locator's searchers grow with *W*, so the count is above
the estimate at every accepted width, and ``SEARCH_WIDTH`` is 22, the smallest accepted value, which is
also where the latency table has its largest margin.

Clocks
------

============== ========== ======================================================================
Clock          Period     Domain
============== ========== ======================================================================
``core_clk``   7.757 ns   lanes, macros, aligner, splice, BIST, core side of the crossings
``ring_clk``   50 ns      ring node and registers, asynchronous to ``core_clk``
``scan_clk0``  40 ns      shift group 0 to 3 roots, test modes only
to ``3``
============== ========== ======================================================================

``test_clocks`` holds eight ``clock_mux`` roots: ``core_root[g]`` selects ``scan_clk<g>`` in scan mode
and ``core_clk`` otherwise, and ``ring_root[g]`` likewise with ``ring_clk``. The RTL clocks everything
from root 0, and the flow moves each flop to the root of its shift group by location. The tree balances
the four roots of a domain within 0.6 ns.

Configuration and status cross between the domains only through ``config_sync`` and ``status_sync``,
held words under a four-phase request and acknowledge handshake with two-flop ``sync_cell``
synchronizers. Each crossing path is bounded to one core period in the constraints.

Neither reset changes a held word while the other side may be taking it. The configuration word has no
reset, and the ring side loads it only once the core's acknowledge has fallen. On the core side of
``status_sync`` the acknowledge flag has no reset and the status word is not loaded while the core is in
reset. The handshake therefore goes on through a core reset, and the ring side keeps taking the snapshot
from before it. A reset clears only its own side's flags and copies.

No held word reaches the other side before it has been loaded. The configuration word is loaded in the
ring edge that raises the request. With each acknowledge the core side of ``status_sync`` also returns
``snapshot_taken``, which tells whether the status word took a snapshot for that request, and the ring
side loads its copy as zero until one acknowledge since the ring reset has carried a snapshot. While the core
is held in reset after a ring reset, as at power-up, STATUS, BIST_FAIL and every counter therefore read
0.

The ring side loads BIST done, fail and the fail map from a snapshot only while BIST_CONTROL.run is 1
and a configuration transfer that carried it has ended (``run_taken`` in ``config_sync``). Otherwise
they load as 0. A snapshot reaches the ring side at most three ring edges after it is taken, and a
transfer ends at least four ring edges after the core takes the word, so no snapshot taken before the
core held run = 1 shows its results. This hides the results that the core still reports after a ring
reset, until the default configuration has crossed.

Modes
-----

========== =================================== ==================================================
Mode       Case analysis                       Clocks
========== =================================== ==================================================
func       ``scan_mode`` = 0, ``scan_en`` = 0  ``core_clk``, ``ring_clk``
shift      ``scan_mode`` = 1, ``scan_en`` = 1  ``scan_clk0`` to ``scan_clk3``, rising at 0, 3,
                                               6 and 9 ns
capture    ``scan_mode`` = 1, ``scan_en``      the four scan clocks, aligned in timing
           timed as an input
========== =================================== ==================================================

In the test modes every port is timed against 16 ns. Scan outputs are gated by ``scan_mode`` and are
constant in func.

Resets
------

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a two-flop
``reset_sync`` in their own domain, which ``scan_mode`` bypasses. When the pin rises before rising edge 1
of its clock, the logic leaves reset after edge 2, and edge 3 is the first to sample an input (lane word,
``m_axis_tready``, ring byte). Each domain is reset by its own synchronized reset only. No port accepts a
transfer while the logic behind it is in reset.

====================== ======================================================================
Reset                  Effect
====================== ======================================================================
Core reset alone       The output is idle (``m_axis_tvalid`` low) and lane words are ignored.
                       The lanes return to hunt, queues, readouts, splice and BIST are
                       cleared, counters go to zero, and the core's copy of the
                       configuration is cleared, so both lanes are disabled. The ring
                       registers keep their values and ring traffic continues. Status reads
                       return the last snapshot taken before the reset, and STATUS.core_ready
                       reads 0.
After a core reset     The abort beat is offered after edge 3. The ring side sees the core's
                       ``loaded`` flag clear and sends the configuration again (*Interface*,
                       section Resets, gives the time). The lanes are enabled once it has
                       arrived and hunt from the first valid word. A BIST run bit that is
                       still set starts the test again.
Ring reset alone       Registers return to their defaults (both lanes enabled, BIST run 0),
                       ``ring_out_valid`` is low, ring inputs are ignored, and the status copy
                       reads zero. Traffic continues with the core's copy of the
                       configuration.
After a ring reset     The ring side sends the default configuration once. A lane that was
                       disabled is enabled and hunts. BIST done, fail and the fail map read 0
                       at the registers and the pins from the reset on, whatever the core
                       still holds. The status copy reads zero until the core, out of reset,
                       has taken a snapshot and it has crossed, so status and counter reads
                       return 0 while the core is held in reset after the ring reset, as at
                       power-up. The first valid ring byte sampled after the reset starts a
                       frame.
====================== ======================================================================

Scan
----

Every flop is a scan flop. After the floorplan the flow assigns the flops to four shift groups of equal
count, interleaved across the die, with a clock gate and its flops in one group. Each chain lies in one
group, holds at most 400 flops, and the chains are within 5% of each other in length. The plan's rule of
16 chains up to 6,400 flops and 20 above cannot hold some 12,500 flops at 400 a chain, so
``SCAN_CHAINS`` in ``demmin_pkg`` is the smallest multiple of four that can: 32 chains. The 12,514 flops
of release 1.7 give 390 to 392 flops a chain (run ``signoff_25``). The count is derived again when the flop
count moves by more than a few hundred.

The chains are stitched by location after the first placement, in a serpentine of 40 um bands. The
flops behind one clock gate form one run of a chain, so that neighbours in a chain share a subtree of
the clock tree and its insertion delay, and each run enters the serpentine at the centre of its flops,
where the gate is placed. A bank channel's flops are ordered at the channel's middle line, where they
are placed once the band's logic is in place, so each chain enters a channel once. In release 1.1 the
chains ran in and out of the channels with the band's flops, a third of the nets across a channel's
mouth were scan links, and 823 of the 855 hold cells on scan links sat between different gated
subtrees.

The scan clock pins are staggered by 3 ns, so that after 0.6 ns of skew within a group and the spread
between the group trees the shift edges at the flops stay at least 2 ns apart and at most a quarter of
the flops switch on any edge.

The kit's scan flops check setup and hold on D whatever their scan enable. In shift, ``scan_en`` deselects
D and holds every clock gate open, so the D pins of the scan flops and the enable pins of the clock gates,
found by query on the cells, are bounded to one scan period (40 ns) and have no hold check. A bound is
kept rather than a false path so that no path between the staggered clocks is left untimed. The scan
shift simulation through every chain checks that no flop takes D in shift. The resets are held released
in shift. The macros' clock gates are held off by ``scan_mode``, so no macro is clocked in a test mode.
Capture keeps every functional path timed with the four clocks aligned, and test patterns pulse one
group's clock per capture cycle (*Integration*, section Test patterns).

Clock gating
------------

A register group of eight or more flops that share one load enable is clocked through a
``clock_gate``, with the group's load condition as the gate's enable, and its flops load on every edge
of the gated clock. A group whose enable is high in more than 0.9 of the cycles at the functional peak
(the bench's ``workload`` run) stays ungated, and its duty is listed in the run record *Clock gating
estimate*. Groups under eight flops keep their load enable as a multiplexer. A group that loads in every
cycle is gated only where a qualifier already in the logic (a valid or a read strobe) ensures that the
value loaded while the qualifier is low is never read.

A gate's enable must not depend only on flops behind that gate, because a closed gate would then never
open again. The memory BIST sequencer, for example, is gated by its start pulse or its busy flag, not by
its own ``bist_enable``.

In shift, ``scan_en`` on the gate's test enable holds every gate open. In capture the functional enables
apply. The macros' gates in the bank channels are the exception: their test enable is tied low and
``scan_mode`` forces their enable low, so no macro is clocked in a test mode.

Each gate is placed at the centre of the flops it clocks, and the tree below it stops when it closes.
A gate and its flops belong to one shift group. The enable is timed at the gate against the gate's
own clock, which arrives earlier than the flops' clock.

Memory BIST
-----------

``mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) through the macros'
BIST ports on the core clock, on one bank of each lane at a time (four macros). Each bank is tested with
four data backgrounds, all zeros, the two checkerboards and all ones, where bit *i* of a word at address
*a* is background bit (*i* + *a*) mod 2. All sixteen macros at once would draw about 92 mW, above the
functional peak that sizes the grid, while four draw about 23 mW (plan estimates). Each bank's
comparator checks the captured read data against the background, so only address, control, two
background bits and one fail bit a macro cross between the channels and the sequencer. Bit masks and
A_DLY are tied high.

======================================= ==========================
Step                                    Core cycles
======================================= ==========================
Lead-in, the macros idle around the     4
change of A_BIST_EN
March C-: 4 banks × 4 backgrounds ×     10,240
640 operations (10 × 64)
Drain, until the last read's fail bit   10
is in the map
Start to done                           10,254
======================================= ==========================

The test starts when the core's copy of BIST_CONTROL.run changes from 0 to 1, and a new change from 0
to 1 during a test starts it again from the beginning. While it runs the lanes are disabled, the aligner
flushes both queues, the packet in progress is cut and the output carries no packets. When it ends the
lanes are enabled and hunt again. Writing run to 0 does not stop a running test, but clears done, fail
and the fail map as read. Fail map bit *lane* × 8 + *bank* × 2 + *half* is set when that macro failed
(half 0 holds row bits 63:0).

Floorplan
---------

The outline is an L: a box with the PHY's notch, a quarter of the box, at its lower left. It is 2,652 by
1,988 um with a notch of 1,326 by 994 um. The outline is sized for 52% starting utilization, counted as
the cells and macros of the first placement over the L-shaped core, which lies 4.8 um inside the
outline, on the site and row grids. It was sized three times: from the plan's estimate, from the first
synthesis (release 1.0, frozen with the RTL), and from the netlist of release 1.1, whose clock gates
took 11,700 cells out of synthesis and left 1.0's outline 49.4% full.

==================== ================== ================== ==================
Figure               Plan               1.0 and 1.1        1.2
==================== ================== ================== ==================
Cells and macros     1.46 mm\ :sup:`2`  2.162 mm\ :sup:`2` 2.028 mm\ :sup:`2`
                     (estimate)         (1.0)
Box (um)             2,240 by 1,680     2,720 by 2,040     2,652 by 1,988
Notch (um)           1,120 by 840       1,360 by 1,020     1,326 by 994
Die area             3.76 mm\ :sup:`2`  5.549 mm\ :sup:`2` 5.272 mm\ :sup:`2`
Core of the L        2.82 mm\ :sup:`2`  4.102 mm\ :sup:`2` 3.895 mm\ :sup:`2`
First placement      --                 52.7% (1.0),       52.1%
                                        49.4% (1.1)
==================== ================== ================== ==================

The outline of release 1.2 is derived from the 1.1 netlist as follows.

================================ ========================================================================
Step                             Derivation
================================ ========================================================================
Macros                           784.48 by 64.36 um = 50,489 um\ :sup:`2`; sixteen take 0.808 mm\ :sup:`2`
Cells                            1.220 mm\ :sup:`2` at the first placement of the 1.1 netlist (55,469
                                 cells with the scan flops), so 2.028 mm\ :sup:`2` with the macros
Core needed                      2.028 / 0.52 = 3.90 mm\ :sup:`2` of L
Box                              with the notch a quarter of the box and the 4.8 um margin, about
                                 5.27 mm\ :sup:`2`; at 4:3, 2,652 by 1,988 um (5,272,176 um\ :sup:`2`)
Core, the L                      3.895 mm\ :sup:`2` on the site and row grids, so 52.05%; the floorplan
                                 check measures 52.1% and holds it within one point of 52%
Bank                             two macros across an 80 um channel: 64.36 + 80 + 64.36 = 208.72 um high
Stack (one lane)                 four banks 10 um apart: 4 × 208.72 + 3 × 10 = 864.88 um high, 784.48 um
                                 wide, and a 5 um keep-out round each macro
Lane 0 arm                       core of 1,326.2 by 979.0 um; under the stack's keep-out 109.1 um remain
                                 above the notch (136 um in 1.1), and the band beside the stack is 537 um
                                 wide (566 um in 1.1)
Lane 1 arm                       core of 1,316.2 by 994.1 um; above the stack's keep-out 124.3 um remain
                                 below the corner, and the band is 527 um wide (560 um in 1.1)
Box height                       the lane 0 arm must hold 864.88 + 5 um of stack inside 4.8 um of margin
                                 on each side, which needs a box of about 1,760 um; the box is kept at
                                 1,775 um or more (an aspect of at most about 1.65 at this area)
Corner                           1,326 by 994 um = 1.32 mm\ :sup:`2` for the aligner, splice, output
                                 stage, ring and BIST
================================ ========================================================================

The aspect stays at 4:3. A flatter box would shorten both arms toward the height of a stack, and a
taller one would narrow the bands against the data flow, which runs along each band between its
stack's channels and the lane's pins. The lock bounds the die area at 5,330,000 um\ :sup:`2` (51.4% at
1.1's cell area).

================ ================================== =============================================================
Region           Box (um)                           Contents
================ ================================== =============================================================
Notch            0 to 1,326 by 0 to 994             the PHY
Lane 0 arm       0 to 1,326 by 994 to 1,988         lane 0 stack against the left and top edges, channels open to
                                                    the right; logic band on the right, front end at its foot
                                                    next to the lane 0 pins
Lane 1 arm       1,326 to 2,652 by 0 to 994         lane 1 stack against the right and bottom edges, channels
                                                    open to the left; logic band on the left next to the lane 1
                                                    pins
Corner           1,326 to 2,652 by 994 to 1,988     aligner and splice between the readouts, output stage under
                                                    the top edge, ring, BIST sequencer and scan at the right edge
================ ================================== =============================================================

In a bank the lower macro is mirrored about x (pins up) and the upper one unrotated (pins down), so both
pin edges face the channel. The macros cannot be turned by 90 degrees, and the two arms meet the notch
at right angles, which is why the two lanes are laid out separately in one flat block.

Routing demand by region
~~~~~~~~~~~~~~~~~~~~~~~~

The stacks keep their area on the smaller outline, so the space for logic in each region shrinks
faster than the core. ``scripts/route_demand.py`` sets the routed wire length of 1.1 in each region
against the tracks that the region's logic space (outside the macros and their keep-outs, channels
included) offers on Metal2 to Metal4, and against the Metal5 and TopMetal1 tracks over the whole region.
The same wires on 1.2's regions give the estimate.

============ ==================== ==================== ============= ============= ============
Region       Logic space, 1.1     Logic space, 1.2     M2 to M4,     M2 to M4,     M5, 1.2
             (mm\ :sup:`2`)       (mm\ :sup:`2`)       1.1           1.2 estimate  estimate
============ ==================== ==================== ============= ============= ============
Lane 0 arm   0.902                0.833                22.7%         24.5%         20.8%
Lane 1 arm   0.912                0.843                25.5%         27.5%         21.0%
Corner       1.357                1.289                18.3%         19.2%         16.0%
============ ==================== ==================== ============= ============= ============

The average use stays low in every region. What 1.1's global route found short lay at the bank
channels' mouths, where every net of a channel must leave through 80 um of Metal3 and Metal5. No region
is far enough above the others to need a placement density of its own, so the density stays at 0.60
in all three, and the outline was fixed only after the trial global route on it. That route first
stopped at lane 0's bank 1 channel (580 nets across its mouth against 433 tracks). A third of those
nets were scan links, since the chains were stitched while the channel's flops still waited at the
mouth, so each chain entered and left the channel with the band's flops many times. Chains now enter
each channel once (section Scan), and the trial route ended with no gcell edge short (1.1: one) and no
region over what detailed routing can fill.

Bank channels
~~~~~~~~~~~~~

A channel carries its bank's 128 bits of write data, 128 bits of captured read data, the address, control
and memory test lines, about 290 nets, all leaving through the channel's mouth toward the band. Inside
the channel only Metal3 and Metal5 run along it, at a pitch of 0.42 um. An 80 um channel gives 190
tracks on each, 380 against the 290 nets before the router's reserve and the supply straps. The plan's
60 um channels gave 285, fewer than the nets: the trial global route left 5% of the die short of tracks,
up to 229% at a channel mouth, and spilled the nets over the macros, where only Metal5 and TopMetal1 are
free. With 80 um channels no edge was short (run record *Channel height*). The stacks grow from 784.88 to
864.88 um and still fit their arms.

Pins
~~~~

Pins sit on the edges by interface:

==================================== ============ ============================================================
Edge                                 Pins         Span and pitch
==================================== ============ ============================================================
Notch, top inner edge (y = 994)      lane 0 (81)  from 10 um inside the band's left side to 20 um short of the
                                                  corner, x = 799 to 1,306, about 6.3 um
Notch, right inner edge (x = 1,326)  lane 1 (81)  the middle 70% of the edge, y = 149 to 845, about 8.7 um
Notch, inner corner                  2            ``core_clk`` and ``core_rst_n``, 10 um from the corner
Top edge (y = 1,988)                 stream (292) over the corner region, x = 1,341 to 2,637, about 4.45 um,
                                                  each keep bit beside its byte and the control pins in the
                                                  middle
Right edge (x = 2,652)               test (92)    ring, BIST and scan over the corner region, y = 1,014 to
                                                  1,968, about 10.5 um
==================================== ============ ============================================================

Every pitch stays above the Metal2 and Metal3 track pitch (0.48 and 0.42 um) many times over.

``core_clk`` thus enters near the middle of the L, where the four group roots sit.

Clock tree
----------

The four group roots of ``core_clk`` stand at the notch's inner corner, and each group's tree reaches
the whole L, since the groups are interleaved. A stack is a wall to a clock net: over the macros only
Metal5 and TopMetal1 are free, and a net that joined two bank channels of one stack was routed round it.
The tree is therefore built from the floorplan:

- each group's sinks in a bank channel (flops and the channel's clock gates) hang on one fixed buffer at
  the channel's mouth, 12 um inside it, so at most 32 taps (a group with no sink of its own in a channel
  has none there); the tree enters a channel only there;
- the band's logic is kept out of the channels while it is placed, and each bank channel's cells, its
  clock gates and the flops behind them are then placed in their own channel;
- tree cells that the builder puts into a channel above the taps go to the band at its mouth, and the
  clock tree stage stops if any clock net has pins deep in two channels, or deep in one and away from
  its mouth;
- the tree's own skew bound is 0.15 ns, so the macros' clock pins are balanced with the flops and get
  no early clock for the read, which meets setup without one;
- clock nets route ahead of the signal nets, the trunks on Metal4 to TopMetal1, each held to 1.3 times
  its pins' span plus 40 um.

The 0.6 ns skew limit holds over every sink of ``core_clk``, the macros' clock pins included, and over
each shift group, at the slow and fast corners on the final extracted wires (``make check-clocks``).
Release 1.1 holds both to 0.55 ns and the stagger between the shift groups to 2.05 ns. In run
``signoff_25`` the skew at the slow corner is 0.45 ns over ``core_clk`` and at most 0.43 ns in a shift
group, and the nearest shift groups' edges are 2.57 ns apart.

Power grid and IR drop
----------------------

The block uses Metal1 to TopMetal1: Metal1 for the rails and the cells' pins, Metal2 to TopMetal1 for
signal routes. TopMetal2 belongs to the chip. VDD and VSS (the macros' array supply on VDD) enter from
the chip's TopMetal2 straps at five taps a rail, three on the top edge and two on the right edge, away
from the notch. These TopMetal1 pins are the block's supply pins. Each stands on the TopMetal1 strap of
its rail nearest its planned point, at a sixth, a half and five sixths of the top edge (x = 442, 1,326
and 2,210 um) and at a quarter and three quarters of the right edge (y = 497 and 1,491 um), the same
fractions as in 1.1.

The grid is Metal1 rails under a Metal5 and TopMetal1 mesh. Metal1 and Metal5 run the same way, so the
rails cannot reach Metal5 directly, and Metal4 straps under the TopMetal1 straps, outside the macros,
join them to the mesh. Over the macros only Metal5 (horizontal) and TopMetal1 (vertical) are free, and
Metal5 straps there cross the macros' Metal4 supply pins.

=========== ================================== ==================== ===================================
Layer       Shape                              Width, pitch (um)    Connects
=========== ================================== ==================== ===================================
Metal1      rails on the rows                  0.44                 Metal4
Metal4      straps under TopMetal1, outside    1.2, 50.16           Metal1, Metal5
            the macros
Metal5      horizontal mesh                    2.0, 40.32           Metal4, TopMetal1
Metal5      straps over each macro             2.0, 22.0            the macros' Metal4 pins, TopMetal1
TopMetal1   vertical mesh                      3.2, 50.16           Metal5
TopMetal1   the strap under each tap, clear    20, --               Metal5, the supply pin
            of the stacks and the notch
=========== ================================== ==================== ===================================

The static drop limit is 2% of the 1.2 V supply (24 mV) per rail at 1.25 times the peak power of each
mode, which is 1.6% at the peak itself. It is counted from the block's supply pins, and the chip's own
drop to those pins comes on top (*Integration*, section Supply and IR drop). The functional peak (both
lanes at line rate, random payload, a correctable burst in every codeword) and the shift peak (random
data on every chain at 25 MHz with the stagger) are reported separately, and the memory BIST's power
beside both. The worst point is expected at the notch edges, farthest from the taps.

The sign-off measures each peak on the final netlist with the activity of a testbench run: the
sustained workload for the functional peak, ``+test=shift_peak`` in the shift mode for the shift peak,
and ``+test=bist`` for the memory BIST. In run ``signoff_7`` the functional peak drew 121.0 mW, of which
29.1 mW in the clock trees and 5.6 mW in the macros (an estimate, from the macros' abstract power model),
against the plan's estimate of about 80 mW. With the plan's grid VSS dropped 1.66% at that power, so the
straps under the taps were widened to 20 um clear of the stacks and of the notch, which gives 1.23%
(1.54% at 1.25 times). The shift peak drew 50.4 mW and dropped 0.45% (0.56% at 1.25 times), and the
memory BIST, one bank of each lane at a time, 99.7 mW and 0.96% (1.20% at 1.25 times). The project's
own check of the shift peak (``make ir``, every scan flop toggling half the shift cycles at the slow
corner) gives 1.05% at 1.25 times. With the clock gating of release 1.1 (run ``signoff_11``) the functional
peak draws 86.4 mW, of which 14.5 mW in the clock trees and 9.0 mW in the macros, and drops 0.93% (1.16%
at 1.25 times); the shift peak draws 46.8 mW (0.51% at 1.25 times) and the memory BIST 42.0 mW (0.63%
at 1.25 times).

Timing budget
-------------

All targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast
corner. The core clock has 230 ps of setup and 50 ps of hold uncertainty, the ring and scan clocks 1 ns
and 50 ps.

======================== ==============================================================================
Path                     Budget and treatment
======================== ==============================================================================
SRAM read                A_CLK to A_DOUT is 5.15 to 5.3 ns at the slow corner, which leaves about
                         1.9 ns for wire, setup and skew, so the capture flops sit at the pins with no
                         logic before them
Macro inputs             A_DIN hold at the slow corner is about 1.0 ns against 0.44 ns of clock to Q,
                         so most macro inputs get a hold buffer, counted in the area
Lane inputs              3.5 ns outside, registered next to the pins: 4.0 ns inside
Output stream            3.9 ns outside, from the skid buffer under the top edge: 3.6 ns inside
``m_axis_tready``        3.9 ns outside, into the skid buffer's control only
Ring and BIST ports      20 ns outside, 50 ns period
Scan ports               16 ns outside, 40 ns period
Locator step             a 32 by 32 GF(2) matrix, about five XOR levels
CRC-32                   per-block terms combined by matrix powers over the splice's stages
Long wires               bank channels to the band up to 800 um, lane 1 readout to the splice about
                         900 um, registered at both ends
Domain crossings         bounded to one core period, no hold check
======================== ==============================================================================

Reference model and directed cases
----------------------------------

The reference model is written in Python from this specification. It contains a transmitter (packets
with FCS, block encoding, striping, lane markers, scrambler, transcoding, FEC encoding with PN-2112,
superframes, lane words, skew, valid gaps and bursts) and a receiver (hunt, syndromes, error trapping,
correction, descrambling, pairing, splice and beat packing with the abort beat). Its self-test checks that
packets return through both, that every burst of 1 to 11 bits is corrected, including at both ends of a
codeword and across rows, interleaves and superframes, that two bursts are flagged or caught by the FCS,
and that candidates off the boundary fail.

The receiver is not timed. It has no backpressure, buffer overflow, ring, lane enable or BIST, and it
takes a waiting marker's give-up and a flush after loss of lock by superframe times rather than cycles.
The directed cases are therefore built so that their output does not depend on timing: every lane
stream starts with 100 cycles of valid low (time for the configuration to reach the core after reset),
then begins a superframe, carries ten pairs of idle with markers every other pair before the first
packet, and ends with idle.

============== ==============================================================================
Case           Contents
============== ==============================================================================
lock_packets   idle with markers, then 60 packets of 15 to 260 bytes, no errors or skew
bursts_skew    a correctable burst in every codeword from the first superframe (every fifth
               superframe one line burst of up to 44 bits instead), lane 1 later by 70 cycles,
               one valid gap in each lane
uncorrectable  two bursts in one codeword of one lane; the packet in that pair and the packet
               holding that lane's next block leave with ``tuser``
min_packets    back-to-back three-block packets, lane 0 later by 12 cycles
skew_markers   lane 0 later by 77 cycles, markers every other pair
hunt_offset    lanes starting three and one bits before a boundary, so the hunt rejects the early
               candidates first
malformed      220 block sequences, each after zero to three idle blocks so that every sequence
               meets every slot of a splice queue entry: packets ended early by a start, idle,
               other control, a marker type with the wrong byte 1, a lane marker pair or the end
               of the data, with the packet's remaining blocks sometimes following as an orphan
               run; orphan runs ended by fill, a start or a terminate; lone terminates; a start
               followed by a terminate; wrong FCS and terminate bytes after the packet's end.
               Lane 1 is 30 cycles later, and markers stand in the idle lead only
============== ==============================================================================

The generator writes down each malformed sequence's outcome from the rules in section Splice and
checks the model's packets against that list before it writes the case.

Verification
------------

The self-checking testbench drives both lanes from its own transmitter and the ring from a byte-exact
ring master. It checks every beat against the packets sent, the abort beat after every core reset,
``m_axis_tvalid`` low during reset, every beat held while ``m_axis_tready`` is low, every ring byte,
``ring_out_data`` held between ring bytes, and the registers.

A run names its tests in its ``+test=`` argument, separated by commas
(``+test=core_reset,core_reset_snapshot``). The tests run in that order in one simulation, and each test
after the first starts again from both resets with a new transmitter and scoreboard, so that it does not
depend on the test before. The run passes only when every test in it passes, and a name that is not a
test fails it. The design description allows twelve runs, all in use, so a new test joins an existing
run.

========================= ===============================================================================
Test                      Contents
========================= ===============================================================================
``workload``              lock from reset under a burst in every codeword, then packets that each span
                          five superframe pairs at line rate. Prints ``FIGURE latency_cycles`` and
                          ``FIGURE superframe_cycles``.
``skew_late_lane1``,      lane 1 (or lane 0) 77 cycles behind, valid gaps that come 77 to 89 cycles later
``skew_late_lane0``       in the later lane, so the skew stays between 74 and 77 cycles, repeated
                          100-cycle stops of ``m_axis_tready`` that drop nothing, then 400-cycle stops
                          that drop pairs, with the cut packet and DROPPED checked. Two phases of marker
                          pairs widened by valid gaps follow (below).
``long_stop_late_lane1``, lane 1 (or lane 0) 12 to 86 cycles behind and paired, 2,038-byte packets back
``long_stop_late_lane0``  to back with one over every pair boundary, and ``m_axis_tready`` low for 27,700
                          to 34,000 cycles, so that at least 256 pairs are lost. Marker pairs in slot 0
                          follow, with packets between them. DROPPED must step by the pairs lost modulo
                          256, and each run of drops must give one cut packet and one orphan beat. The
                          lanes must stay paired without a marker alarm, and every packet sent from 16
                          pairs after the stop must arrive whole.
``drop_runs_late_lane1``, six stops of ``m_axis_tready`` of 24 to 37 superframe times less 3 cycles, a
``drop_runs_late_lane0``  multiple of five pairs apart, with lane 1 (or lane 0) 0 to 40 cycles behind and
                          2,038-byte packets back to back over every pair boundary. Each stop starts 30
                          cycles after a superframe of the earlier lane ends, and the pairs between stops
                          are chosen so that the runs of drops fall in front of each of the four queue
                          entries of both lanes, while the later lane's readout still reads superframes
                          held during the stop. Each stop must lose at least one pair and no more than
                          end during it, DROPPED must step by the pairs lost, and every packet sent from
                          six pairs after a stop must arrive whole.
``unpaired_drops``        a marker in slot 0 of lane 0 alone in pair 20, and ``m_axis_tready`` low for
                          6,000 to 7,000 cycles from the first beat of that pair, so that the marker alarm
                          parts the lanes after the stop with kept superframes and a run of drops in both
                          queues. The lanes must skip their runs alone, pair again on the marker pairs
                          that follow (STATUS 0x0F), with MARKER_ALARMS stepped by one, and deliver every
                          packet sent from eight pairs after the stop.
``bursts``                bursts at the ends of codewords, rows and superframes and across the
                          interleave, every length, 44-bit line bursts, one to four uncorrectable
                          codewords in a superframe, and ``m_axis_tready`` high 70% of cycles. CORRECTED
                          and UNCORRECTABLE are checked exactly.
``uncorrectable``         the taint of a bad superframe and the next block, loss of lock after four bad
                          superframes, and relock after a one-bit slip on the line
``core_reset``            core reset alone in mid-traffic after no, one and several writes, and a
                          one-cycle core reset
``core_reset_snapshot``   32 core resets of 200 to 400 cycles, each asserted at another sixteenth of the
                          core period once the output has drained (PACKETS steady, STATUS 0x0F). Reads
                          of PACKETS and STATUS from 8 to 12 ring cycles after the assertion until the
                          release must return the count from before the reset and 0x07. The lanes relock
                          and carry packets between resets.
core_held_after_power_up  from power-up with every flop at a random value, ``ring_rst_n`` released first
                          and ``core_rst_n`` 20 to 200 ring cycles later. STATUS, BIST_FAIL_LO,
                          BIST_FAIL_HI and the counters 0x08 to 0x11, read back to back from the first
                          frame, must read 0 until the core pin rises. It needs the power-up state, so it
                          runs first in its run.
``ring_reset``            ring reset alone in mid-traffic after no, one and two writes, with a frame sent
                          during the reset
``bist_ring_reset``       three memory BIST runs to their end (STATUS 0x28), each followed by a ring
                          reset of 1, 2 to 9 or 10 ring cycles. The ``bist_done`` and ``bist_fail`` pins
                          must stay low from the reset until 50 ring cycles after the release. The first
                          STATUS read after the release must read 0x00 or 0x08, BIST_FAIL_LO,
                          BIST_FAIL_HI and BIST_CONTROL must read 0, and STATUS must read 0x08 after 50
                          ring cycles. Traffic is then checked again.
``registers``             every address read and written, frames for other nodes, responses, frames back
                          to back and frames broken by gaps, during traffic
``bist``                  the memory BIST started while the output is held and superframes wait in both
                          queues, with STATUS throughout, the test's duration, the results and their
                          clearing checked
``short_packets``         33-byte five-block packets back to back, then packets of 11 to 18 and of 11 to
                          100 bytes
``markers``               markers every other pair with lane 1 60 cycles behind, forced marker
                          mismatches, an alarm while the output holds a long packet, and lane 1 disabled
                          and relocked
``slot_zero_marker``      markers every other pair, in slot 0 of both lanes from pair 8 on, at 0 to 86
                          cycles of skew with either lane later, and one uncorrectable codeword in lane 1
                          of pair 15 and in lane 0 of pair 25, so that pairs 16 and 26 carry their markers
                          in slot 0 after a bad superframe of one lane. MARKER_ALARMS and DROPPED must not
                          step, and each UNCORRECTABLE counter steps by one. Every packet must arrive,
                          with ``m_axis_tuser`` set exactly on those that the bad superframe or that
                          lane's next block touches.
``bad_markers_three``,    lane 0 86 cycles behind lane 1, markers every other pair from pair 4, and an
``bad_markers_four``      uncorrectable codeword in the marker superframes of pairs 4, 6 and 8 (and 10),
                          in lanes 0, 1, 0 (and 1), so that no marker of those pairs is seen. The lanes
                          must pair on the next marker pair and deliver every packet after it, with
                          DROPPED and MARKER_ALARMS at 0.
``late_pairing``          lead bits of 7 and 1 and a lane delay of 87 cycles, which put lane 1 86 cycles
                          and 74 bits behind lane 0, so that every marker pair ends 87 cycles apart
                          (checked). After three to five such marker pairs lane 0's valid is low for 1 to
                          20 cycles. The lanes must pair on the next marker pair at the latest and deliver
                          every packet after it, with DROPPED and MARKER_ALARMS at 0.
``two_stops_late_lane1``, lane 1 (or lane 0) 40 to 86 cycles behind and paired, with the packets of the
``two_stops_late_lane0``  long stop tests, then ``m_axis_tready`` low for 200 cycles, high for 100 and
                          low for 3,000. The first stop drops a superframe of one lane whose partner is
                          kept, so that a kept superframe of that lane stands in front of the other
                          lane's run in the second stop. The checks are those of the long stop tests.
``random_ready_stop``     lane 1 77 cycles behind and paired, with the packets of the long stop tests,
                          then ``m_axis_tready`` high in 40% of the cycles for 2,000 cycles, in a pattern
                          drawn from the run's seed, and at once low for 3,000 cycles. The checks are
                          those of the long stop tests.
``early_lane_gap``        lane 1 77 cycles behind and paired, with the packets of the long stop tests,
                          then lane 0's valid low for 60 cycles, which brings the skew to 17 cycles
                          (checked), and marker pairs in slot 0 with packets between them. DROPPED and
                          MARKER_ALARMS must not step, the lanes must stay paired, and every packet must
                          arrive whole.
``early_lane_gaps_stop``  as ``early_lane_gap``, but with lane 0's valid low for 3 cycles every 150
                          cycles, twenty times, during a stop of ``m_axis_tready`` of 3,000 cycles. The
                          checks are those of the long stop tests.
``cases``                 the directed cases of the reference model, replayed word for word
``stop``                  one stop of ``m_axis_tready`` of a given length (``+stop_cycles``) and phase
                          (``+stop_phase``) at 77 cycles of lane delay and 8 gap cycles in the later
                          lane, after which every packet must be whole, DROPPED unchanged and STATUS
                          0x0F. The stop search of section `Reserve`_ runs it.
``shift_peak``            random data on every chain in the shift mode, for the shift peak's activity
========================= ===============================================================================

The sign-off's twelve testbench runs hold every test but ``stop`` and ``shift_peak``. Each test is a run
of its own except these chains: ``skew_late_lane1,long_stop_late_lane1,two_stops_late_lane1``,
``skew_late_lane0,long_stop_late_lane0,two_stops_late_lane0``,
``bursts,random_ready_stop,drop_runs_late_lane1``, ``uncorrectable,unpaired_drops,drop_runs_late_lane0``,
``core_held_after_power_up,core_reset,core_reset_snapshot``, ``ring_reset,bist_ring_reset``,
``short_packets,early_lane_gap,early_lane_gaps_stop`` and
``markers,slot_zero_marker,bad_markers_three,bad_markers_four,late_pairing``. The run that starts with
``core_held_after_power_up`` starts every flop from a random value with a fixed seed; the others start
from zero.

Each of the two phases at the end of the skew tests first lets the lanes pair on a marker pair at the
lane delay, so that it does not depend on the phase before, then parts them with a marker mismatch, and
then sends two marker pairs whose superframes end further apart than the lane delay because of valid
gaps in both lanes. The lanes must pair on them (STATUS 0x0F), the packets that follow must arrive whole,
MARKER_ALARMS must step by one and DROPPED by none.

=================== ================================================================ ================
Phase               Gaps                                                             Skew with gaps
=================== ================================================================ ================
old gap placement   one gap of 3 cycles, then one of 2, the later lane's 0 to 12     80 and 79
                    cycles after the earlier lane's, both after the earlier lane's
                    marker superframe ends
8 gap cycles        gaps of 3, 3 and 2 cycles in both lanes inside the 77 cycles     85 and 85
                    before the later lane's marker superframe ends
=================== ================================================================ ================

The bench prints ``FIGURE paired_skew_cycles``, the smallest skew of the marker pairs of a phase that
paired, taken over the phases (85 cycles). ``make bench-skew`` runs both skew tests in CI and holds
each figure to at least 85.

Unit testbenches check the units on their own. Each case below is a separate run.

====================== ==============================================================================
Testbench              Cases
====================== ==============================================================================
Front end and locator  the locator's searches against a reference, and the front end's hunt and lock
                       from several bit offsets, with valid gaps and a relock
Frame buffer and BIST  traffic, stream, scan, reset and BIST, and a stuck bit in chosen macros
Readout                random superframes, edges, latency, stalls, skips and the lane enable
Queue                  runs of 256, 300 and 512 dropped superframes in front of a kept one, and of 700
                       at the tail, which must show as *n* dropped heads below 512 and as
                       256 + (*n* mod 256) above
Lane                   the lane from front end to readout, also under BIST. At every start the bad
                       report that the aligner takes must equal the readout's marking of block 0 or of
                       the whole superframe.
Aligner                pairing at -86 to +86 cycles, lanes 87 cycles apart that never pair, marker
                       alarm, missing marker, drop, loss of lock and hold. The lane models take the
                       aligner's partner decisions at each superframe end. A row count of each lane's
                       buffer fails every case but ``long``, ``lone`` and ``apart`` that holds more
                       than 256 rows.
Aligner ``slot0``      a marker pair in slot 0 after an uncorrectable superframe of one lane, at -86
                       and +86 cycles, which must give no cut and no alarm and deliver every pair
Aligner ``waits``      three or four failed marker pairings in alternating lanes at 86 cycles, after
                       which the lanes must pair on the next marker pair without a drop or a cut
Aligner ``gap``        marker pairs 87 cycles apart, then a valid gap of 1 or 20 cycles in lane 0,
                       after which the lanes must pair on the first marker pair
Aligner ``solo``       a dropped superframe right after the first marker superframe of one lane. The
                       lanes must not pair on that marker pair, and must pair on the next one and
                       deliver from the pair after it without a drop.
Aligner ``long``       runs of 300, 512, 513 and 600 superframes that do not fit, starting or ending one
                       pair apart in the two lanes. DROPPED must equal the pairs lost modulo 256, and
                       every later pair must be delivered.
Aligner ``lone``       one lane drops pair 13 alone in a stop, then the other lane drops pairs 14 to
                       13 + *n* and the first lane pairs 15 to 13 + *n*, for *n* of 5, 15, 20, 30,
                       100 and 300. DROPPED and the cuts must count *n* + 1 without an alarm, and
                       every other pair must be delivered.
Aligner ``move``       lane 1 77 cycles behind and paired, after which lane 0's superframes end 53 or
                       60 cycles later from pair 20 on, and lane 0 77 cycles behind, after which they
                       end 60 cycles earlier. Every pair must be delivered without a drop, cut or
                       alarm.
Splice                 clean, errors, chaos, minimum packets, sustained, long packets, latency and
                       reset, with the backpressure lag varied
Ring and crossings     forwarding, registers, configuration, a short core reset, status and the first
                       cycle after each reset
Ring                   32 core resets of 200 to 386 core cycles at phases spread over a ring period.
``core_reset_status``  The status copy must equal the snapshot from before the reset at every ring
                       cycle, and PACKETS, STATUS and BIST_FAIL are read during the reset.
Ring                   20 ring resets of 1 to 10 ring cycles after a finished test, with the pins and
``bist_ring_reset``    the fail map checked at every ring cycle for 80 cycles. In every other round run
                       is written 1 in the first frame after the reset, and the new test's results are
                       read back.
Reference model        its self-test (section `Reference model and directed cases`_), and a marker pair
                       in slot 0 after an uncorrectable superframe in either lane, which must give no
                       marker alarm and every packet
====================== ==============================================================================

The readout, lane, aligner and memory testbenches also run cases that break a check on purpose and
must fail. The project's own
checks cover the scan shift simulation through every chain, the four-state check that no control output
is unknown after each reset alone, the equivalence check of the placed netlist against the RTL, the
constraints of every mode and the floorplan and scan rules on the placed design.

The whole sign-off runs every testbench run on the synthesized and the final netlist, the memory BIST
among them, and times the three modes at the slow, typical and fast corners on the extracted layout.
``make signoff`` also measures the drop at the shift peak and in the memory BIST, and runs the checks of
section `Crosstalk and current density`_.

Crosstalk and current density
-----------------------------

The final layout is judged for three effects that the sign-off does not check: glitches that coupling
puts on nets that must stay quiet, the delay that coupling can add or take, and current density in
supply, clock and signal wires. Each is a project script that reads the final DEF, netlist and
extractions, and each has a case that plants a fault and must fail. ``make signoff`` runs them all,
the threshold, delay and current checks once the sign-off has written the extraction, slacks and power
that they read.

================================ ====================== ==================================================
Check                            Target                 Failing case (target with ``-fault``)
================================ ====================== ==================================================
Glitch limits of every cell pin  ``make glitch-limits`` a buffer observed at its own input, which must
                                                        fall below the generator's sanity floor
Coupling threshold               ``make threshold``     every coupling under 1 fF lumped to ground
Glitch on quiet nets             ``make glitch``        the reset net nearest its limit among those
                                                        within it, with the coupling to its largest
                                                        aggressor raised ten times and at least to
                                                        four times its total capacitance
Delay from coupling              ``make delay``         the worst capture hold path at the fast corner
                                                        that passes a hold cell, with its hold buffers
                                                        bypassed
Current density                  ``make current``       the clock net whose worst wire or via comes
                                                        nearest its limit without passing it, drawn at
                                                        a fifth of its width
================================ ====================== ==================================================

The route stage gives the clock nets and the test controls twice the spacing, raises the test
controls' drivers to strength 4 and bounds their routes' length (*Integration*, section Wires with
non-default rules), so that no quiet net is over its glitch limit. The ECO stage repairs functional
setup at the slow corner on the late wires of the delay estimate below, until the routed layout holds
there (*Layout flow*, Stages), so that no setup path is negative on it. Hold is repaired on plain wires
alone, and wide clock wires, cut arrays and larger clock drivers are not part of the layout, so the
delay and current checks find items over their limits, and ``make signoff`` counts them as failed. The
results on the release 1.7 layout are in the run record of release 1.7, and the items over their limits
are listed in ``tb/pending``. The scripts
stand in ``eco/metal/``.

Coupling extraction
~~~~~~~~~~~~~~~~~~~

The layout is extracted by the flow's own extraction (the kit's rules and the LEF's via resistance)
with each coupling kept between its two nets (``eco/metal/couple.tcl``, ``make coupling``). Couplings
under 0.1 fF are lumped to ground. ``make threshold`` extracts again with every coupling kept and fails
unless each victim keeps at least 95% of its total coupling. It also sets each victim's total
capacitance beside that of the sign-off's typical extraction, which uses the same rules.

The kit gives typical extraction rules only, and there is no coupling corner. The flow makes its
corners by scaling capacitance (1.12 slow, 0.88 fast), so every analysis takes the coupling at 1.12
at both corners with each corner's own slews, drive and ground capacitance. At the fast corner this
pairs the largest coupling with the fastest aggressors and the smallest ground.

Glitch on quiet nets
~~~~~~~~~~~~~~~~~~~~

A victim is a net on which one glitch changes state without a functional edge, or is sampled at an
edge that can fall at any time. The victims are traced from the netlist, the constraints' clocks, the
design description's resets and the sign-off configuration's crossings, and a class that comes out
empty stops the analysis.

========= ============================================================== ============================
Class     Nets                                                           Judged
========= ============================================================== ============================
clock     every net from each clock port (``core_clk``, ``ring_clk``,    at both levels, every mode
          ``scan_clk0`` to ``scan_clk3``) through the root multiplexers,
          tree buffers and clock gates to the flops' and macros' clock
          pins
reset     every net that reaches an asynchronous reset or set pin, back  at the released level
          to the ports or the synchronizers' flops (both reset trees)
test      ``scan_mode``, ``scan_en`` outside shift, the macros'          at the level held by the
          ``A_BIST_EN`` nets back to their registers                     mode's constraints
crossing  every net from a register of a synchronizer or qualified       at both levels, at any time
          crossing to the data pins of the first flops of the other
          clock
========= ============================================================== ============================

Each victim is held by its driver. The holding resistance is the larger of the slope of the driver's
output transition against load (as an exponential edge between the 20% and 80% thresholds) and the
slope of its delay against load over ln 2, in the Liberty of the corner, for the transistor that holds
the quiet level. The wire resistance from the driver to each receiving pin comes from the extraction.
Every aggressor switches toward the victim's other level at the same time, each with its fastest slew
over the modes in which the victim is quiet, as a linear ramp of slew / 0.6. An aggressor that timing
holds constant in those modes does not switch. The peak at each receiving pin is the smaller of the
charge-sharing bound (the sum of the couplings over the victim's total capacitance) and the peak of
the summed ramp responses of the holding RC. The width is taken between the 10% points of the same
waveform. On a tree, a victim driven by a gate whose input is itself a victim carries, on top of its
own peak, 10% of the supply times the upstream glitch's ratio to its limit. A stage whose input sits at
its limit moves its output by 10% of the supply by the definition of the limit, and scaling this
linearly below the limit is pessimistic.

Glitch limits
~~~~~~~~~~~~~

The limit of a receiving pin is the height of a triangular glitch of the measured width (base width
between the 10% points) that moves the receiving cell's output or one of its storage nodes by 10% of
the supply, less a margin of 20% of that height, and never more than 25% of the supply. The heights
are derived with ngspice from the kit's cell netlists with the kit's MOS corners: slow (slow-slow,
1.08 V, 125 C) and fast (fast-fast, 1.32 V, -40 C). Each deck holds one cell on ideal supplies, drives
the glitch into the pin under test with every other input at the level that makes it sensitive, loads
each output with 3 fF and bisects the height to 0.002 of the supply. Every input pin of every cell type
of the netlist is covered, and every input of the SRAM macro through the first stages of the kit's
macro netlist, at both quiet levels and at widths of 30, 60, 120, 250, 500 and 1000 ps. A wider glitch
takes the 1000 ps limit. The table ``eco/metal/glitch_limits.tsv`` is written by
``eco/metal/limits/glitch_limits.py``. ``make glitch-limits`` regenerates it for the cell types of the
final netlist and fails unless the result equals the committed table, so a cell type that the table
lacks fails.

============================ ====== =============================================== ======================
Pin                          Quiet  Other inputs and state                          Node observed
============================ ====== =============================================== ======================
flop clock                   low    master transparent, D differs from Q            slave storage nodes
flop clock                   high   slave transparent, D differs from Q             master storage nodes
flop reset or set            both   both latches holding, clock low and clock high  all storage nodes
flop D, scan data, scan      both   clock low, master transparent, pin selected     master storage nodes
enable
clock gate clock             both   latch transparent (low) or opaque (high)        gated clock, latch
clock gate enables           both   clock low, latch transparent                    latch nodes
combinational input          both   every sensitizing level of the other inputs     output
SRAM clock and controls      both   the control block's input multiplexer           its output
SRAM address, data, mask,    both   the muxed input registers, master transparent   master, mux output
BIST select
============================ ====== =============================================== ======================

The smallest height in the table is 0.453 of the supply (fast corner, a four-input NAND, 1000 ps), so
the 25% cap sets every limit and the 20% margin never does. ``eco/metal/limits/margin_check.py``
compares the first-order peak of a victim held by ``sg13g2_buf_1`` with the transistor-level peak for
10 to 100 fF and slews of 30 to 100 ps at both corners. On commit ``ae623b6`` the transistor-level peak
is 0.36 to 0.95 of the model's. The decks leave out layout parasitics inside the cells, supply droop
and mismatch.

Delay from coupling
~~~~~~~~~~~~~~~~~~~

The delay estimate writes two parasitics files for each corner from the coupling extraction. In the
late file each coupling counts twice, as ground on both nets. In the early file it counts as zero, and
as minus its value on a victim whose aggressor has a faster slew than its own, with the loss spread
over the net's ground capacitance so that no node goes negative (a net whose loss exceeds its ground
is held at zero). Each mode is timed at each corner on the sign-off's constraints with the late file
as the maximum and the early file as the minimum parasitics, with on-chip-variation analysis and clock
reconvergence pessimism removal. Setup therefore takes the launch clock and data late and the capture
clock early, and hold the opposite, so the two scan-clock trees of a capture path between shift groups
move apart by the full amount. The baseline is the same timing on the final stage's extraction, and the
report sets the sign-off's own slacks beside it. The report gives the slack lost in every mode at both
corners and lists each path that the estimate makes negative with its three most-coupled nets and their
largest aggressors.

The figure is an estimate and not the sign-off's timing. It leaves out timing windows (every aggressor
switches during the victim's edge), the direction of each aggressor (all against the victim on the
late side, all faster ones with it on the early side), the wiring inside the macros, the change of a
victim's slew beyond what its capacitance gives, and a coupling corner, which the kit lacks.

Current density
~~~~~~~~~~~~~~~

The limits are the technology LEF's average current densities, whose units the SG13G2 Process
Specification (Rev. 1.2, section 2.15, Maximum Current Densities) settles: Metal1 1 mA and Metal2 to
Metal5 2 mA per um of width, TopMetal1 15 mA per um, Via1 to Via4 0.4 mA and TopVia1 1.4 mA per via
(a via array has the figure once for each cut). The figures hold at 105 C. The specification gives no
derating to 125 C and no limit for bidirectional or peak current, so they are applied unchanged, and
the RMS current of a clock or signal wire is held to the average limit. The peak is reported only.

The supply grid is solved once for each peak (functional workload, shift peak, memory BIST) with each
instance at 1.25 times the power that the sign-off measured for it, so each strap, rail and via array
carries the current of the scaled peak. A clock or signal net is read as a tree from its driver pin.
Each wire piece or via carries the charge *Q* of the capacitance behind it at the fast corner's 1.32 V,
each edge a triangle whose base is the driver's slew at the fast corner:

.. math::

   I_\mathrm{avg} = Q f, \qquad
   I_\mathrm{rms} = Q \sqrt{\tfrac{2}{3} f \left(\tfrac{1}{t_r} + \tfrac{1}{t_f}\right)}, \qquad
   I_\mathrm{peak} = \frac{2Q}{\min(t_r, t_f)}

where *f* is the number of edges a second: two a cycle of the fastest clock that reaches a clock
net, and the toggle rate of the sign-off's functional activity for any other net. The capacitance is
the final stage's slow extraction (typical times 1.12). The driver's output pin is judged as a Metal1
wire of the width of the pin shape that the route reaches, carrying the whole net's charge, and the via
on it is reported as the first via. A clock trunk that charges 150 fF moves 198 fC an edge: 51 uA on
average, an eighth of a minimum Metal2 wire's 0.4 mA, but about 0.47 mA RMS at a 60 ps slew.

The driver pin model charges the whole net to one finger of the pin. A pin of several fingers joined
in the cell spreads the current over them, and a Metal2 strap across the fingers would share it
further, but the model takes no credit for either.
