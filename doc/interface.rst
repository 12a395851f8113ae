Interface
=========

Demmin-RX takes two lanes of 80-bit words from the PHY, gives reassembled packets on a 256-bit
AXI4-Stream master, and is configured over an 8-bit register ring. The line format of the lanes is in
*Specification*, section Line format.

Ports
-----

============================ ===== ======== ============== ==================================================
Port                         Dir   Width    Clock          Function
============================ ===== ======== ============== ==================================================
``core_clk``                 in    1                       core clock, 128.90625 MHz
``core_rst_n``               in    1        async          core reset, active low
``lane0_data``               in    80       ``core_clk``   lane 0 word, bit 0 received first
``lane0_valid``              in    1        ``core_clk``   lane 0 word valid
``lane1_data``               in    80       ``core_clk``   lane 1 word
``lane1_valid``              in    1        ``core_clk``   lane 1 word valid
``m_axis_tdata``             out   256      ``core_clk``   packet bytes, byte *m* in bits 8 *m* + 7 to 8 *m*
``m_axis_tkeep``             out   32       ``core_clk``   byte enables, contiguous from bit 0
``m_axis_tlast``             out   1        ``core_clk``   last beat of a packet
``m_axis_tuser``             out   1        ``core_clk``   error flag, on last beats only
``m_axis_tvalid``            out   1        ``core_clk``   beat valid
``m_axis_tready``            in    1        ``core_clk``   beat taken
``ring_clk``                 in    1                       ring clock, 20 MHz, asynchronous to ``core_clk``
``ring_rst_n``               in    1        async          ring reset, active low
``ring_in_data``             in    8        ``ring_clk``   ring byte from the previous node
``ring_in_valid``            in    1        ``ring_clk``   ring byte valid
``ring_out_data``            out   8        ``ring_clk``   ring byte to the next node
``ring_out_valid``           out   1        ``ring_clk``   ring byte valid
``bist_done``                out   1        ``ring_clk``   STATUS.bist_done
``bist_fail``                out   1        ``ring_clk``   STATUS.bist_fail
``scan_clk0`` to             in    1 each                  shift group clocks, 25 MHz, test modes only
``scan_clk3``
``scan_mode``                in    1                       selects the scan clocks, bypasses the reset
                                                           synchronizers, holds the macros' clocks off
``scan_en``                  in    1        scan clocks    shift enable
``scan_in``                  in    32       scan clocks    chain inputs (``SCAN_CHAINS``)
``scan_out``                 out   32       scan clocks    chain outputs, low while ``scan_mode`` is 0
============================ ===== ======== ============== ==================================================

In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` must be tied low.

Timing at the ports
-------------------

============================== =================== =================================================
Ports                          Outside budget      Notes
============================== =================== =================================================
Lane inputs                    3.5 ns input        registered next to the pins
``m_axis_*`` outputs           3.9 ns output       from the skid buffer's output register
``m_axis_tready``              3.9 ns input        drives only the skid buffer's control
Ring and BIST ports            20 ns               ``ring_clk``, 50 ns period
Every port, test modes         16 ns               scan clocks, 40 ns period
============================== =================== =================================================

Inputs are characterized with an sg13g2_buf_2 driver and outputs with a 20 fF load.

Resets
------

Both resets assert asynchronously and are released through two flops in their own domain. If a reset pin
rises before rising edge 1 of its clock, edge 3 is the first edge that samples inputs of that domain:
the lane words and ``m_axis_tready`` for the core, the ring byte for the ring. While a domain is in reset
its ports accept nothing. ``m_axis_tvalid`` and ``ring_out_valid`` are low, lane words and ring bytes are
ignored.

After a core reset:

* ``m_axis_tvalid`` rises after edge 3 with the abort beat, so edge 4 is the earliest that takes it.
* The lanes stay disabled until the configuration has arrived from the ring side, at most 200 ns (four
  ring cycles, 26 core cycles) after the later of the two resets is released. Lane words before then are
  ignored.
* Each enabled lane hunts from the first valid word it accepts. A stream that starts a superframe with
  that word locks when the locator has judged its fourth superframe, before the fifth ends. The fifth
  superframe is the first that the lane reads, so a lane marker in it outside slot 0 can pair the lanes,
  and the pair after the marker pair is the first delivered.

The hunt and lock rule holds in the same way for a lane enabled by CONTROL, or enabled again when a
memory BIST ends, counted from the first valid word that the lane accepts. A testbench that wants a lane stream accepted from its first word
leaves the lanes' valid low for the first 100 cycles after the core reset and releases ``ring_rst_n`` no
later than ``core_rst_n``. What each reset does inside the block is tabled in *Specification*, section
Resets.

Lane inputs
-----------

A word is taken at a rising edge of ``core_clk`` when its valid is high, the core is out of reset and the
lane is enabled (CONTROL bit set and no memory BIST running). A word with valid low carries no bits, and
its data is ignored. Valid may be low in any cycle, for example while the PHY's receive buffer refills.

The two lanes may be skewed by up to 86 cycles (667 ns) in either direction, and the skew may move
anywhere in that range at any rate, also while the lanes are paired. The skew is counted between the
cycles that carry the same bits of the two lanes, so valid gaps that hold back the later lane add to it,
and 600 ns (77.3 cycles) of lane skew leaves room for 8 cycles of such gaps. The aligner pairs marker
superframes whose end times differ by at most 86 cycles and whose first lane markers stand in the same
slot, so the transmitter must send markers under the rules in *Specification*, section Striping and lane
markers. A superframe's end time is a whole cycle count, so between 86 and 87 cycles of skew whether a
marker pair pairs depends on where the superframes end within their last words, and is free. At 87
cycles or more the lanes never pair. A marker pair also does not pair while either lane holds a
superframe that found no room in its buffer (*Specification*, section Aligner). Lanes that do not pair
read on and pair on a later marker pair within the window. Until the lanes are paired, STATUS reads
paired 0, no packet is delivered and no marker alarm is counted.

While the lanes are paired, the first markers of the two superframes of each pair are compared. A
mismatch (a marker in one lane only, or in different slots) counts a marker alarm, cuts the packet in
progress and unpairs the lanes. A pair is not compared when either superframe has an uncorrectable
codeword or is the first that its lane reads after a break in that lane (a lost or uncorrectable
superframe, loss of lock or a reset), because its block 0 is marked bad and a marker there cannot be
seen. Such a pair is delivered and counts no marker alarm. After an uncorrectable superframe in one lane,
only the packets that touch that superframe or that lane's next block leave with ``m_axis_tuser`` (Bad
block, under `Output stream`_).

Output stream
-------------

The output follows AXI4-Stream. A beat is taken at a rising edge where ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, it and ``m_axis_tdata``,
``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until the beat is taken. ``m_axis_tready``
may stay low for any time. Backpressure stops both lanes' readouts together. At the widest skew that
pairs (86 cycles, gaps included) a stop of up to 117 cycles drops nothing, and each cycle of skew less
adds one cycle, so at 600 ns without gaps the figure is 126 cycles (*Specification*, section Reserve). A
longer stop drops superframe pairs as under `Requests that meet`_.

Beat format:

* Byte *m* of beat *i* of a packet (``m_axis_tdata[8m+7:8m]``) is packet byte 32 *i* + *m*. Each packet
  starts a new beat, and packets never interleave.
* ``m_axis_tkeep`` is contiguous from bit 0. Every beat but the last of a packet has all 32 bits set.
  Bytes outside ``m_axis_tkeep`` are zero.
* ``m_axis_tlast`` marks the last beat of a packet. ``m_axis_tuser`` is zero on every other beat.
* The FCS is removed. A packet of *n* bytes on the line gives *n* - 4 bytes, at least 11 for a packet
  that keeps to the line format.
* ``m_axis_tkeep`` is zero only on the abort beat and on the beat of an orphan run (below).

``m_axis_tuser`` is set on a packet's last beat when any of these holds:

================================== ==================================================================
Cause                              Detail
================================== ==================================================================
FCS mismatch                       the CRC-32 over the packet does not match its last four bytes, or
                                   the terminate's bytes after the packet's last byte are not zero
Bad block                          a start, data or terminate block of the packet came from a
                                   superframe with an uncorrectable codeword, or is the first block of
                                   a lane after such a superframe or after any break in that lane's
                                   readout (a bad fill block does not count)
Too short                          start followed directly by terminate
Malformed                          a start, idle, lane marker, other control block or block with a
                                   broken sync header inside the packet, which ends the packet there
Cut                                loss of lock in either lane (a lane disabled by CONTROL included), a
                                   dropped superframe pair while paired, a marker mismatch, a memory
                                   BIST start
Orphan run                         data blocks or a terminate outside a packet: one beat with
                                   ``m_axis_tkeep`` zero once a terminate, start, fill block or cut
                                   ends the run
Abort beat                         the first beat after a core reset
================================== ==================================================================

Every packet leaves with its bytes less the last four, whichever way it ends. A packet that ends without
its terminate (malformed or cut) thus carries every byte received for it except the last four. Which
bytes arrived before a cut depends on timing, so a testbench checks that such a packet carries a prefix
of the packet's bytes and ends with ``m_axis_tlast`` and ``m_axis_tuser``. A cut while no packet or
orphan run is open produces no beat.

The abort beat has ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` set and ``m_axis_tkeep`` and
``m_axis_tdata`` zero. It is offered once after every core reset, before any packet, and holds until
taken like any beat. A consumer that saw a packet begin before the reset sees it end with an error.

Register ring
-------------

The ring carries frames of four bytes on consecutive valid cycles: hop, command, address and data. Every
node forwards every byte exactly two ``ring_clk`` cycles later: a byte sampled at edge *e* leaves with
``ring_out_valid`` high after edge *e* + 2. While ``ring_out_valid`` is low, ``ring_out_data`` holds the
last byte sent, or 0 after a ring reset.

================ =====================================================================================
Byte             Meaning
================ =====================================================================================
0, hop           nodes to pass before the target
1, command       bit 0 is write (1) or read (0), bit 7 marks a response, bits 6 to 1 pass unchanged
2, address       register address
3, data          write data, or in a response the register's value after the access
================ =====================================================================================

A node handles a frame as follows:

* A frame with the response bit clear and hop nonzero is forwarded with hop decremented by one.
* A frame with the response bit clear and hop zero is for this node. It performs the access as the data
  byte passes and forwards the frame with the response bit set and the data byte replaced by the
  register's value after the access. A write to a read-only or unmapped address changes nothing and
  returns the value read there. Unmapped addresses read 0.
* A frame with the response bit set is forwarded unchanged.
* A gap (``ring_in_valid`` low) inside a frame abandons it. No access is made and the response bit is
  not set, since both need the data byte. A node forwards the hop byte before it knows whether the
  frame goes on, so it decrements a nonzero hop once the address byte has followed the command byte
  without a gap. A fragment of one or two bytes thus passes unchanged, and a fragment of three bytes
  with its hop decremented unless its response bit is set. The next valid byte starts a new frame.
* Frames may follow each other without a gap. The byte after a frame's data byte starts the next frame.

The two copies on the chip run the same RTL and are told apart by the hop count alone.

Register map
------------

All registers are 8 bits and live in the ring domain.

====== ===================== ====== ======= =============================================================
Addr   Name                  Access Reset   Contents
====== ===================== ====== ======= =============================================================
0x00   ID                    RO     0xD7    block identity
0x01   CONTROL               RW     0x03    bit 0 lane0_enable, bit 1 lane1_enable, bits 7:2 read 0
0x02   BIST_CONTROL          RW     0x00    bit 0 run, bits 7:1 read 0
0x03   STATUS                RO     0x00    see below
0x04   BIST_FAIL_LO          RO     0x00    fail map bits 7:0
0x05   BIST_FAIL_HI          RO     0x00    fail map bits 15:8
0x08   LANE0_CORRECTED       RO     0x00    lane 0 codewords corrected
0x09   LANE1_CORRECTED       RO     0x00    lane 1 codewords corrected
0x0A   LANE0_UNCORRECTABLE   RO     0x00    lane 0 codewords uncorrectable
0x0B   LANE1_UNCORRECTABLE   RO     0x00    lane 1 codewords uncorrectable
0x0C   LANE0_LOCK_LOSS       RO     0x00    lane 0 losses of lock
0x0D   LANE1_LOCK_LOSS       RO     0x00    lane 1 losses of lock
0x0E   DROPPED               RO     0x00    superframe pairs lost while paired because a superframe did
                                            not fit its buffer (`Requests that meet`_)
0x0F   MARKER_ALARMS         RO     0x00    marker mismatches while paired (`Lane inputs`_)
0x10   PACKETS               RO     0x00    beats taken with ``m_axis_tlast``, abort beats included
0x11   ERROR_PACKETS         RO     0x00    beats taken with ``m_axis_tlast`` and ``m_axis_tuser``,
                                            abort beats included
====== ===================== ====== ======= =============================================================

Other addresses are unmapped. The reset value of a read-only status register is what it reads after a
ring reset until the first snapshot arrives.

===== =============== ============================================================================
Bit   STATUS          Meaning
===== =============== ============================================================================
0     lane0_locked    lane 0 is locked
1     lane1_locked    lane 1 is locked
2     paired          the aligner has paired the lanes
3     core_ready      the core is out of reset and holds the ring's current configuration
4     bist_busy       the memory BIST is running
5     bist_done       the memory BIST has finished since run was written 1
6     bist_fail       a macro failed, valid with bist_done
7                     reads 0
===== =============== ============================================================================

Fail map bit *lane* × 8 + *bank* × 2 + *half* is set when that macro failed, where half 0 holds row bits
63:0 and half 1 bits 127:64. ``bist_done`` and ``bist_fail`` at the pins are ring-domain registers equal
to STATUS bits 5 and 6.

The counters live in the core domain. They wrap at 8 bits and are cleared by a core reset only.

=================== ========================================================================
Counter             Counts
=================== ========================================================================
CORRECTED           codewords with a nonzero syndrome that the locator trapped, in
                    superframes that ended while the lane was locked (dropped ones too)
UNCORRECTABLE       codewords without a trap in range, in the same superframes
LOCK_LOSS           every fall of the lane's lock: four bad superframes in a row, the lane
                    disabled by CONTROL, or a memory BIST start
DROPPED, ALARMS,    as in the register map
PACKETS
=================== ========================================================================

Crossings
---------

Configuration reaches the core as a held word under a request and acknowledge handshake. A write to
CONTROL or BIST_CONTROL reaches the core within two ring cycles of the ring edge that performs it when no
transfer is in progress, and within nine ring cycles (450 ns) otherwise. The ring side sends the word
again whenever it changed since the last transfer, after a ring reset, and while it sees the core's
``loaded`` flag clear, which a core reset clears. STATUS.core_ready is 1 once the last word sent has been
taken and equals the registers.

Status and counters come back as snapshots that the ring side requests continuously. A read of STATUS,
BIST_FAIL or a counter returns a snapshot of the core taken at most ten ring cycles (500 ns) before the
data byte passes the node. ``bist_done`` and ``bist_fail`` follow the same snapshots. A core reset does
not change the snapshot, so for the whole reset status reads return the last snapshot taken before it.
Until the core has taken a snapshot since the ring reset, which it does only out of reset, these reads
return 0, as they do while the core is held in reset after power-up.

BIST done, fail and the fail map read 0, in the registers and at the pins, from a ring reset on and
within eleven ring cycles of a write of run = 0. They show results again from the end of the first test
that ends after a later write of run = 1.

Memory BIST
-----------

Writing BIST_CONTROL.run from 0 to 1 starts March C- on all sixteen macros, one bank of each lane at a
time. The test takes 10,254 core cycles from its start in the core to done (*Specification*, section
Memory BIST). At the pins, ``bist_done`` rises 10,400 core cycles after the ring write that sets run,
within 4% (9,984 to 10,816 cycles), which covers the crossings both ways.

While the test runs:

* STATUS reads 0x18 once the write and a snapshot have crossed: bist_busy and core_ready set, both
  lanes unlocked, not paired, bist_done and bist_fail clear.
* The lanes are disabled, and each lane that was locked counts a loss of lock.
* Each readout stops delivering at once, so no block read after the BIST took the banks reaches the
  output. A packet in progress ends with ``m_axis_tlast`` and ``m_axis_tuser``, and no packet leaves.

When it ends, bist_done is set, bist_fail and the fail map show the result, and the lanes hunt again. The
results hold until run is written 0, which clears them as read but does not stop a running test. Writing
1 while run is already 1 starts nothing. A core reset while run is 1 starts the test again once the
configuration has been sent.

Requests that meet
------------------

=========================================== ============================================================
Case                                        Outcome
=========================================== ============================================================
Ring read of a counter or STATUS while      The value is the latest snapshot (at most ten ring cycles
traffic changes it                          old). Whether an event in that window is included is free.
Ring write to CONTROL during traffic        A lane disabled while paired drops its lock and its readout
                                            stops delivering as soon as the write reaches the core, so
                                            no pair that it had not finished reaches the output. The
                                            lanes unpair, the packet in progress is cut, and the other
                                            lane's superframes are skipped until the disabled lane is
                                            locked again. A lane enabled hunts from its first valid
                                            word.
Two writes to one register in successive    They take effect in frame order. The core may or may not see
frames                                      the first value before the second, and ends with the second.
BIST start during traffic                   As under Memory BIST: cut, output idle, lanes hunt after the
                                            test. Write run 0 during the test: the test completes, then
                                            the results read as cleared.
CONTROL written during a test               The register takes the value at once. The lanes stay
                                            disabled until the test ends and then follow CONTROL.
Run written 0 and then 1 during a test      If the core takes the 0 before the 1, the test starts again
                                            from the beginning. If both writes fall within one transfer,
                                            the core sees only the 1 and the test goes on. Which of the
                                            two happens is free.
Configuration write during a core reset     The register takes the value at once. The core receives the
                                            register values current when the transfer after its reset
                                            starts, and any later change follows.
Core reset during a configuration transfer  The transfer is repeated after the reset, so the core ends
                                            with the registers' values.
Ring reset during a configuration transfer  The registers return to their defaults and the ring side
                                            sends them after the reset. The core ends with the defaults
                                            whichever word it took last.
Ring access during a core reset             Registers are read and written as usual. Status reads return
                                            the last snapshot before the reset. A reset asserted within
                                            the setup time of the core edge that takes a snapshot can
                                            leave that snapshot mixed with the one before. core_ready
                                            reads 0 from the third ring edge after the assertion.
Ring frame arriving during a ring reset     Bytes sampled during the reset are dropped and not forwarded.
                                            The first valid byte after the reset starts a new frame, so
                                            the ring master must start a frame there or leave a gap.
                                            The tail of a frame cut by the reset then makes no access.
Ring reset while frames pass the node       Bytes inside the node are lost and ``ring_out_valid`` is low
                                            until the reset ends.
``m_axis_tready`` low during the abort      The abort beat holds until taken. Packets queue behind it as
beat                                        behind any beat.
``m_axis_tready`` low beyond the reserve    Each superframe that does not fit its buffer is lost with
                                            its partner, during the stop and while the readouts catch
                                            up after it. DROPPED counts each pair lost, modulo 256,
                                            whatever the length of the stop. A run of lost pairs cuts
                                            the packet open when it starts, and the rest of a packet
                                            that the run broke leaves as an orphan run. The lanes stay
                                            paired and in step without a marker alarm, and the pairs
                                            delivered after the run leave whole, flagged only under
                                            Bad block.
Both lanes' superframes located in the      When paired, both readouts start in the same cycle. The
same cycle                                  order of two unpaired readouts is free.
Core reset and ring reset together          Each domain resets on its own, and the core receives the
                                            default configuration when both are out of reset.
=========================================== ============================================================
