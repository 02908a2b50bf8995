Stepping B's added cells and the room around the load stage
============================================================

Stepping B's diagonal load sits on the covariance load stage of the solver,
from ``u_solver.staged_entry`` and ``u_solver.staged`` to ``shifted_re``,
``shifted_im`` and ``scale``. On stepping A's routed layout that stage keeps
+3.877 ns at the slow corner. With the ECO it keeps +0.265 ns, the worst
setup path of stepping B. The record of the whole run that signed off both
steppings put this down to the wires to the free sites of a solver region
86% full. This record measures where the ECO's cells went, how much room the
region had, and which part of the path's delay the added cells and their
wires take.

``scripts/eco_headroom.sh BUILD [CELLS.tsv]`` ran on the build of commit
cf8d1cf that the whole run signed off. It compares both steppings' final DEF
files and netlists, reads stepping B's layout with sign-off's slow-corner
extraction (func mode, clock tree built, 5% OCV with the common clock path
credited), and times stepping A's layout the same way. Its slack of the
path below matches sign-off's report to the picosecond. The TSV lists every
added cell with its place, region and nets.

Where the cells landed
----------------------

Stepping B's DEF and netlist both hold 272 instances that stepping A's do not
have, fill cells aside, and lack none of stepping A's. They are the 236 cells
of the added logic (220 gates and 16 flops), 35 buffers of the repair and one
antenna diode placed by the ECO's routing, which sign-off's ``frozen`` count of
271 leaves out. Distances are Manhattan, from the cell to the middle of the
pins that it connects to. Clock nets, the resets (nets of over 40 pins) and
scan inputs are left out, as the ECO's placement left them out.

==========================  =====  ============  ============  ===============  ==============
Cells                       Count  x (um)        y (um)        From pin middle  Worst load
                                                               (median, worst)  distance
==========================  =====  ============  ============  ===============  ==============
gates in the solver region  130    1,077-1,406   996-1,117     20 um, 99 um     195 um
gates outside all regions   90     1,420-2,003   803-1,007     9 um, 72 um      282 um
flops                       16     1,748-1,843   811-909       43 um, 155 um    555 um
repair buffers              35     111-2,094     195-1,374     --               --
==========================  =====  ============  ============  ===============  ==============

The solver region spans x = 852 to 1,412 um and y = 559 to 1,119 um. The
load stage's 108 registers lie along its north edge (x = 1,055 to 1,401 um,
y = 1,038 to 1,117 um), so the 130 gates in the region are packed into its
north-east corner. The 16 flops sit on ungated ``clk_core`` leaves of the
configuration registers, 340 to 430 um east of the region, and 78 of the
gates outside the region sit beside them. The other 12 lie just east of the
region's edge. The repair buffers sit on the scan wires from the new flops
to the chains' registers 0.5 to 2.1 mm away (six of them in the RE
channels) and on nets near the configuration registers.

Room in and around the solver region
------------------------------------

Free sites are rows of 0.48 x 3.78 um not covered by a cell other than fill
or by a placement blockage, counted in stepping B's final layout.

==========================================  ==========  ======  ==========  ===================
Window                                      Row area    Fill    Free sites  in gaps of 10 sites
                                            (um2)                           or more
==========================================  ==========  ======  ==========  ===================
solver region                               313,107     86.8%   22,845      11,662
its top 40 um, where the load stage lies    21,156      92.1%   916         563
box of the 130 added gates in it            38,585      90.7%   1,969       1,003
load stage middle (1,235, 1,083) +-50 um    9,450       81.2%   977         598
load stage middle +-100 um                  39,312      78.8%   4,595       3,240
120 um band north of the region             65,583      60.0%   14,459      12,078
120 um band east of the region              67,133      43.8%   20,811      18,659
==========================================  ==========  ======  ==========  ===================

A fill map in 40 um squares (in the script's output) shows the region 70 to
90% full all over, with squares over 95% mostly along its top row and its
east edge, and 20 to 70% in the row of squares just north of it.

Worst path of the load stage
----------------------------

The worst path runs from ``u_solver.staged_entry[3]`` through ten added
gates into the old shifter logic::

  Startpoint: u_solver.staged_entry[3]$_DFF_PP0_
  Endpoint: u_solver.shifted_re[18]$_DFF_PP0_
       5    0.050    0.268    0.535    2.840 v u_solver.staged_entry[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       8    0.045    0.217    0.259    3.100 ^ eco_b_cell_3/Y (sg13g2_inv_2)
       2    0.050    0.322    0.431    3.531 ^ eco_b_cell_22/X (sg13g2_and2_1)
       3    0.020    0.265    0.345    3.875 v eco_b_cell_24/Y (sg13g2_nand2_1)
       2    0.029    0.414    0.451    4.326 ^ eco_b_cell_34/Y (sg13g2_a21oi_1)
       ...
       4    0.019    0.217    0.269    6.394 v eco_b_cell_185/Y (sg13g2_a21oi_1)
       3    0.023    0.187    0.241    6.634 ^ _072294_/Y (sg13g2_inv_1)
       ...
                     0.192    0.001    8.489 v u_solver.shifted_re[18]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                       0.265   slack (MET)

On stepping A the same endpoint is reached from ``u_solver.staged[31]``
straight into ``_072294_``, with +3.982 ns. The data path splits as follows
(cell arcs from input to output pin, wires from driver to load pin):

================================================  ==========  ==========
Part of the data path                             Stepping A  Stepping B
================================================  ==========  ==========
launch register, clock to output                  0.454 ns    0.535 ns
added gates (10 cells)                            --          3.508 ns
wires into, between and out of the added gates    0.002 ns    0.045 ns
old cells from ``_072294_`` (11 cells)            2.054 ns    2.087 ns
old wires after ``_072294_``                      0.007 ns    0.007 ns
arrival at ``_072294_/A``                         2.750 ns    6.394 ns
slack                                             +3.982 ns   +0.265 ns
================================================  ==========  ==========

The ten added gates are of the smallest or next size and take 0.25 to
0.45 ns each. Their nets span 38 to 291 um (HPWL) and carry 8 to 44 fF of
wire against 3 to 22 fF of pins, where the old nets of the path carry 1 to
14 fF of wire. The wires' own delay is 45 ps, but their load slows every
gate. Nine of the ten gates lie in the region, 13 to 31 um from the middle
of their pins, and one (``eco_b_cell_38``) 62 um away in the region's top
row. ``eco_b_cell_22``, the gate that masks the addend, lies outside the
region at x = 1,458 um, next to its pins' middle. Its pins reach from the
load stage to a repair buffer beside ``u_config.latched_diag_load[7]`` at
x = 1,792 um, and its output runs 291 um back to ``eco_b_cell_24``.

What the wires cost
-------------------

The script times stepping B once more with the 372 nets that touch an added
cell (those of 40 pins or fewer) taken out of the extraction and given their
wire as one capacitance each.

=====================================================  ===========  ===============
Wire of the added nets                                 Load stage   Path above
=====================================================  ===========  ===============
extracted (sign-off's own figures)                     +0.265 ns    +0.265 ns
extracted, as one capacitance without resistance       +0.291 ns    +0.291 ns
scaled to each added cell at the middle of its pins    +0.511 ns    +0.612 ns
none                                                   +2.147 ns    +2.248 ns
stepping A, without the ECO                            +3.877 ns    +3.982 ns
=====================================================  ===========  ===============

The third row scales each net's wire by the HPWL it would have if every
added cell sat where the ECO script aimed it, at the middle of its pins,
which is the placement before legalization into the full region. That
placement gains 0.22 ns. The nets' HPWL would in fact grow slightly in sum
(65,942 um as placed, 66,997 um at the middles), but the path's nets would
shrink. Without any wire on the added nets the stage would still lose
1.73 ns to the gates themselves, and the remaining 1.64 ns is wire that
follows from where the gates' pins are.

What limited the placement
--------------------------

The region's fill is not what costs the load stage its slack. Legalizing
into the region's full north-east corner moved the gates a median 20 um from
their aimed places and costs about 0.22 ns of the 3.6 ns that the stage lost.
The rest is the depth of the added logic (about 1.7 ns with no wire at all)
and the wire that its pins force on it (about 1.6 ns). Those pins are spread
by two of the ECO script's rules. The new flops go on the nearest ungated
``clk_core`` leaves with room, because the solver's own leaves are gated, and
those are the configuration registers' leaves about 500 um east of the load
stage. Every gate then goes to the middle of its pins, so the gates that
take the flops' outputs, and the diagonal decode that shares them, sit
between the two and drive nets of 150 to 290 um. The load stage's own 108
registers are also spread along 350 um of the region's north edge. Room was
there: within 100 um of the load stage's middle 4,595 sites were free, and
the band north of the region is only 60% full. The repair could not recover
it either, since the ECO's log shows that its setup repair was taken back
because it cost hold slack, so the gates kept the sizes that synthesis gave
them.

What was not checked
--------------------

- No ECO was rerun with other rules (flops on solver leaves, the decode
  and mask gates kept at the load stage, or a repair kept despite its hold
  cost), so the slack that those would give is not measured.
- The timings without wire are estimates. They lump each net's wire into
  one capacitance, which is 26 ps more optimistic than the extraction here,
  and scale it by HPWL, and the cells' places at the middle of their pins
  overlap.
- Only the slow corner in func mode was timed. The fill figures count every
  placed cell but fill, including clock buffers, so they are a few points
  above the floorplan check's figure without the clock tree.
