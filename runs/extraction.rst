Extraction against the sign-off
===============================

The final layout of commit ``427a8e3`` (whole sign-off: SIGNOFF PASS) was extracted by the flow and
by the sign-off, and the two were compared net by net and path by path. The flow had read a net from
one bank channel to the next at a quarter of the sign-off's resistance (1.15 ns of slew at a macro
address pin against 0.41 in the flow's timing, ``first_signoff.rst``), which the ECO covered with
channel buffers and a 40% slew margin.

Cause
-----

Both extractions use the same rules file, with typical values, and scale capacitance alone by 1.12
at the slow corner and 0.88 at the fast one. The difference is in the vias. The platform's wire
values, sourced by every stage, set each cut layer to a tenth of the technology LEF's resistance
(2 ohm for Via1 to Via4 against 20, 0.4 ohm for TopVia1 against 4), the database keeps those values,
and the flow's extraction takes its via resistance from them. The sign-off's extraction sets the cut
layers back to the LEF's values before it runs. A net over the stacks climbs from Metal2 to Metal5 or
TopMetal1 through single cuts at each pin, so there the vias carry most of its resistance.

Over the 1,703 nets whose routes cross a macro, the sign-off's resistance was 2.47 times the flow's
(median; 1.86 to 3.84 from the 10th to the 90th percentile), and 5.84 times on the other 87,616 nets,
which are short and mostly vias. Capacitance agreed within 2.4% and 3.6% in total. Some sample nets,
in ohm and fF at the slow corner:

==========  ===================================  ==============  ================  =============
Net         Route                                Flow before     Flow after        Sign-off
==========  ===================================  ==============  ================  =============
net24321    Metal2 to Metal4, 100 um, 6 vias     56 / 16.4       164 / 16.6        165 / 16.8
net9349     TopMetal1 142 um, 22 vias            63 / 40.8       372 / 40.8        376 / 35.9
_017573_    TopMetal1, Metal5, 225 um, 28 vias   99 / 53.4       315 / 53.4        322 / 45.6
_007445_    Metal4 to TopMetal1 3 mm, 143 vias   1,372 / 613     3,428 / 613       3,452 / 589
==========  ===================================  ==============  ================  =============

Fix
---

``extract_corners`` in ``flow/parasitics.tcl`` now reads each cut layer's resistance from the
technology LEF and sets it on the database before extracting. The extracted resistance then matches
the sign-off's within 1% (median ratio 1.01 over the stacks and 1.00 elsewhere). At first the
platform's values still stood for the estimates before routing; commit 0a03668 sets the LEF's values
in every stage.

Correlation
-----------

``flow/correlate.tcl`` times one mode at one corner on the final database with the flow's
extraction, reading the SDC after the parasitics as the sign-off does, and writes every endpoint's
slack and the slew at each macro input that is not tied off. It also times those pins on the
sign-off's parasitics. ``scripts/correlate_timing.py`` sets the 100 worst register endpoints of each
side against the sign-off's ``sta.tsv`` and fails beyond 25 ps, and fails a macro pin's slew beyond
10% of its slew on the sign-off's wires. Largest and mean difference of the flow's figure from the
sign-off's (positive: the flow is optimistic), before and after the fix:

========  ======  ===================  ===================  ===================  ===================  =============  =============
Mode      Corner  Setup before (ps)    Setup after (ps)     Hold before (ps)     Hold after (ps)      Slew before    Slew after
========  ======  ===================  ===================  ===================  ===================  =============  =============
func      slow    +413, mean -8        -228, mean -60       +65, mean +18        -39, mean +1         -20.8%         +7.5%
func      fast    +466, mean +65       -70, mean -19        +59, mean +42        -9, mean +2          -27.7%         +6.1%
shift     slow    +369, mean -7        -127, mean -59       +65, mean +22        -41, mean -8         -20.8%         +7.5%
shift     fast    +437, mean +49       -34, mean -19        +59, mean +48        -16, mean -2         -27.7%         +6.1%
capture   slow    +414, mean -22       -222, mean -72       +64, mean +24        -40, mean -5         -20.8%         +7.5%
capture   fast    +452, mean +41       -36, mean -22        +65, mean +47        +16, mean -1         -27.7%         +6.1%
========  ======  ===================  ===================  ===================  ===================  =============  =============

Before the fix every row failed (18 of 18). After it the slews pass everywhere (from -3.1% to +7.5%
at the slow corner, median +0.3%), and hold passes at the fast corner. Setup at both corners and
hold at the slow one still fail (9 rows), with the flow now on the pessimistic side.

The rest is capacitance. On the sign-off's parasitics the flow's timer gave the sign-off's slack
within 7 ps on the paths checked (``bist_fail[1]`` of lane 1's bank 2: 0.954 ns against 0.954;
``rd_data[114]``: 1.148 against 1.141), and on its own extraction 0.727 and 1.024. The flow's
extractor reads about 0.025 fF/um more than the sign-off's on TopMetal1 and 6% more on short nets
(median). A weak driver on a long TopMetal1 net magnifies it: ``_017573_``, driven by an
``a221oi_1``, reads 53.4 fF against 45.6, and its slew 1.15 ns against 1.01. No option of the
extraction (context depth, coupling reach, coupling threshold) moved TopMetal1 without moving every
other layer, and a uniform scale of 0.965 on capacitance moved the func and shift rows from one side
of 25 ps to the other (-108 to +91 ps).

Paths from or to a port are listed apart and not judged. Their budgets count from the register whose
clock arrives nearest the mean, which the constraints choose when they are read, and the two timers
choose different registers (for ``m_axis_tdata[60]`` in shift, one 0.21 ns earlier), so these paths
differ by up to 0.28 ns for a reason other than the wires. The order of reading counts too. With the
SDC read before the parasitics, as the final stage and the ECO read it, the functional port paths at
the slow corner came out 57 ps optimistic in setup and 52 ps pessimistic in hold (mean of the worst
100), against -14 and +7 ps with the parasitics read first, and capture's hold at ports up to 134 ps
optimistic.

Rebuilt with the fix
--------------------

Commit 0a03668 took the LEF's via resistance in every stage (estimates, the flow's and the ECO's
extraction) and read the constraints after the parasitics in the final stage and the ECO. On the
closing layout (run ``signoff_7``, ``closing.rst``), ``make correlate`` gave, for the register paths
(slack in ns, differences in ps, flow minus sign-off)::

  mode     corner check       count  sign-off      flow  largest    mean  result
  func     slow   setup         100     0.503     0.455   -268.0   -62.3  FAIL
  func     slow   hold          100     0.327     0.344     31.5     7.1  FAIL
  func     fast   setup         100     4.875     4.828    -64.2   -26.1  FAIL
  func     fast   hold          100     0.135     0.135     -3.6    -0.0  pass
  shift    slow   setup         100    32.992    32.946   -254.8   -71.2  FAIL
  shift    slow   hold          100     0.335     0.317    -32.5    -6.0  FAIL
  shift    fast   setup         100    36.772    36.767    -71.0   -21.2  FAIL
  shift    fast   hold          100     0.120     0.126      8.8     0.6  pass
  capture  slow   setup         100    31.957    31.892   -268.0   -67.8  FAIL
  capture  slow   hold          100     0.330     0.317    -32.6    -1.7  FAIL
  capture  fast   setup         100    36.330    36.281    -58.0   -24.7  FAIL
  capture  fast   hold          100     0.120     0.126     12.6     1.0  pass

Slews at the macros' inputs agreed within 7% in every mode and corner. The two address pins of lane 0
bank 2 that the sign-off of 0a03668 found over their limit (0.648 ns against 0.595) read 0.651 ns in
the flow too, so the corrected flow saw them; repair could not mend them from a driver far along the
channel, and the ECO of 21cd5b5 buffers such nets among their pins. Three attempts at the remaining
capacitance difference (the via resistance, a uniform capacitance scale and the extractor's older
engines) left it over 25 ps, and the row stood in ``signoff/pending`` until the fourth, below.

The extractor itself
--------------------

The sign-off's parasitics check runs OpenROAD on its own database of the final DEF, with the same
rules file, the LEF's via resistance and one process corner, and writes the typical SPEF that it
scales by corner. The flow ran the same command in the router. OpenROAD, given the final DEF of run
``signoff_8`` and those settings, wrote the sign-off's SPEF net for net (963.10 pF over 88,942 nets in
both), while the router's own extractor had read 996.84 pF (median net 6.2% more). The settings were
never the difference: the router's extractor is a different program under the same command.

Commit 9916f35 writes each routed layout as DEF and has OpenROAD extract it (``flow/extract.tcl``), in
the repair rounds after detailed routing, in the ECO and in the final stage; ``make correlate`` now
times the final stage's parasitics rather than extracting again. Timed on OpenROAD's extraction of the
``signoff_8`` layout, before any rebuild, every register row passed::

  mode     corner check       count  sign-off      flow  largest    mean  result
  func     slow   setup         100     0.503     0.502    -12.0     3.2  pass
  func     slow   hold          100     0.327     0.333      6.9     3.3  pass
  func     fast   setup         100     4.875     4.876      1.7     0.8  pass
  func     fast   hold          100     0.135     0.135     -0.3    -0.1  pass
  shift    slow   setup         100    32.992    32.991     -5.8    -0.9  pass
  shift    slow   hold          100     0.335     0.342      7.4     2.6  pass
  shift    fast   setup         100    36.772    36.772     -0.7    -0.2  pass
  shift    fast   hold          100     0.120     0.121      1.9     0.2  pass
  capture  slow   setup         100    31.957    31.959      6.7     3.8  pass
  capture  slow   hold          100     0.330     0.335      6.9     5.4  pass
  capture  fast   setup         100    36.330    36.331      1.5     0.8  pass
  capture  fast   hold          100     0.120     0.121      1.9     0.3  pass

The slews at the macros' inputs are the same to 0.1%. What remains is the two timers, within 12 ps.
The shift mode's port paths still differ by up to 0.21 ns, for the reason given above, and are listed
apart as before.

Run ``signoff_9`` rebuilt the layout with this extraction from a clean clone of 9916f35, so that the
ECO repaired on the sign-off's parasitics. ``make correlate`` passed every row there too, within
12.1 ps (``closing.rst``), and the row left ``signoff/pending`` in 633b9e1. Setup at the slow corner
came out +0.395 ns in the sign-off and +0.394 ns in the flow, against +0.503 and +0.455 before.

Not checked
-----------

The typical corner and the estimates before routing were not correlated.
