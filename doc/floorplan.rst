.. ===========================================================================
.. floorplan.rst : floorplan, power grid and clocking as built
.. ===========================================================================

==========================================
Vector Unit Floorplan
==========================================

1. Design
=========

The die is a rectangle 1.5 times as wide (west to east) as it is tall. Four
lane partitions span its width in four rows, two north and two south of a
middle row that holds the sequencer partition in its centre and top logic on
either side. Each lane takes its load slice at its own west end and gives its
store slice at its own east end, so no bus crosses another partition. The
lanes south of the middle row are mirrored (MX), so that the command, summary
and reduction pins at the centre of every lane's south edge face the middle
row.

The rows are listed below from north to south. Sizes are in micrometres.

================  ==================  ===========  ===============================================
Row               Height              Orientation  Contents
================  ==================  ===========  ===============================================
north margin      4.320                            register port pins and front end
``u_lane0``       47.520              R0           lane 0 (bits 127:0)
channel           10.800                           lane 0 and 1 pins, top wiring
``u_lane1``       47.520              R0           lane 1 (bits 255:128)
channel           10.800                           command broadcast for lanes 0 and 1
middle row        30.240                           top logic west, ``u_seq`` centre, reduction east
channel           10.800                           command broadcast for lanes 2 and 3
``u_lane2``       47.520              MX           lane 2 (bits 383:256)
channel           10.800                           lane 2 and 3 pins, top wiring
``u_lane3``       47.520              MX           lane 3 (bits 511:384)
south margin      4.320                            clock, reset and scan pins
================  ==================  ===========  ===============================================

The die is 408.240 x 272.160 um. Strips of 10.368 um at the west and east
edges hold the pin registers of the load and store buses. The sequencer is
120.528 x 30.240 um and stands on the die's centre line.

2. Sizes
========

2.1 Cell areas
--------------

``flow/floorplan.py`` reads each level's synthesized netlist and takes every
flip-flop at the area of its scan twin, because every flop is swapped before
placement (section 6). The table below gives the areas from which the outline
was computed.

===========  ======  ============  =========  ============  ===========
Level        Cells   Logic (um2)   Flops      Macros (um2)  Target
===========  ======  ============  =========  ============  ===========
lane         50,582  9,203         12,865     2,247         62%
sequencer    17,226  2,398         2,514      --            66%
top          4,748   916           1,999      --            --
===========  ======  ============  =========  ============  ===========

The counts are those of the netlists of commit ``eee27c4``, synthesized with
LVT as the main threshold.

Utilization counts cells, taps and macros over the core, as sign-off does.

2.2 Outline
-----------

The lane needs a core of (9,203 + 2,247) / 0.62 = 18,468 um2. The sequencer
needs 2,398 / 0.66 = 3,633 um2 and is drawn four times as wide as it is tall,
which gives a middle row of 30.1 um, rounded up to 30.240 um, and a width of
120.528 um.

Heights move in blocks of 2.160 um, the least common multiple of the row
height (0.270 um) and the M4 pitch (0.048 um), so that the side pins of both
plain and mirrored lanes land on the top's M4 tracks. With margins m of
4.320 um, channels c of 10.800 um and lane height H, the die is
2m + 4H + 30.240 + 4c = 82.080 + 4H um tall and 1.5 times that wide, and the
lane is that width less two strips. At H = 47.520 um the die is
408.240 x 272.160 um and the lane 387.504 x 47.520 um, which holds the lane
at 62.2% against the target of 62%. Widths move in steps of 0.432 um, the
least common multiple of the site width and the M5 pitch.

A channel of 10.800 um keeps two halos of 1.080 um and leaves 8.640 um of
rows (32 rows) for the broadcast registers and the repeaters of the wires
between partitions. That is within the limit of 12 um.

3. Lane
=======

3.1 Bank columns
----------------

The bank itself holds no registers. The write multiplexer of a bank takes
the result registers of the three writers in the datapath, and its read
address comes from the six readers' command registers, so every bus of a
bank runs between its macros and the datapath. Each of the eight
``fakeregfile_128x64`` macros therefore faces the datapath: the four west
macros (banks 0 and 1) stand mirrored (MY) with their pins on the east edge,
and the four east macros (banks 2 and 3) plain (R0) with their pins on the
west edge. A bank's buses then cross only the macros farther out, and the
innermost macro of each column is crossed by three macros' buses.

Each macro has a gap on its pin side for pin access and the hold buffers
of its 146 inputs (five buffers of 0.058 um2 an input, 43 um2 in all). The
gap is 8.920 um wide, with the 1.080 um halo at the macro's back, so the
macros stand at a pitch of 17.280 um. A gap of 5.680 um was tried and
crowded the bank columns (run L21).

The columns are listed below from west to east.

==================  ================  ==================================================
Column              x (um)            Contents
==================  ================  ==================================================
west region         0 to 85.5         load buffer (2,309 um2 of cells)
banks 0 and 1       86.8 to 147.0     four MY macros at 86.832, 104.112, 121.392, 138.672
centre              148.1 to 316.4    operand crossbar, queues, ALU, MAC, write muxes,
                                      mask shadow, load pipeline
banks 2 and 3       317.5 to 377.7    four R0 macros at 317.520, 334.800, 352.080, 369.360
east region         378.8 to 387.5    store output registers and the east pins
==================  ================  ==================================================

The west region is sized by the load buffer's cells at the lane's average
density. The end regions are never narrower than 8.640 um, and the
outermost east macro stands against that end.

3.2 Rows beside the macros
--------------------------

The macros stand on the row and track grid at y = 12.960 um, 0.960 um from
the north edge, so that 11.880 um of full-width rows (44 rows) stay free
below them. A macro blocks M1 to M4, so a wire that passes a macro column
runs on M6 over the macros or on M2, M4 and M6 in those rows. About 930
nets cross the innermost macro of a column in the placed lane, against about
1,100 to 1,250 horizontal tracks.

3.3 Keep-outs
-------------

Rows are cut 1.080 um around every macro, and the placer adds no halo of
its own. During global placement the following areas are filled to a
density limit. The pin-side gaps keep sites for hold buffers of the clock
tree stage and of the later ECO, and the rows beside the macros keep M2 and
M4 for the buses that pass.

====================================  ===================  ===============
Area                                  Size (um)            Density limit
====================================  ===================  ===============
pin-side gap of each macro            7.84 x 33.60         60%
rows beside each macro                10.52 x 11.88        50%
west edge (load inputs)               4.32 x 47.52         50%
south edge centre (command inputs)    100.0 x 3.24         50%
====================================  ===================  ===============

The limits are removed after global placement, because the detailed placer
takes a partial blockage as hard. The registers of ``st_data`` and
``st_valid`` are placed at their pins and held there through global
placement, because an output has 30% of the period from the clock to the
pin.

4. Sequencer
============

The sequencer has no macros. Its ops arrive on the west edge from the top's
west registers, its commands and the summaries of lanes 0 and 1 use the
north edge, the summaries of lanes 2 and 3 the south edge, and its status
events leave on the east edge. Areas of 3.24 um along the west edge and
70 x 2.16 um at the north centre are held to 50% density during global
placement.

5. Pins
=======

The pin sides of each level follow its interfaces, as listed below. Side
pins use M4 and north and south pins M5.

===========  ==============================================  ====================================
Level        Pins                                            Place
===========  ==============================================  ====================================
lane         ``ld_*``                                        west edge
lane         ``st_*``                                        east edge
lane         ``cmd_*``, ``msum_*``, ``red_*``, ``lane_id``    south edge, centre +/- 50 um
lane         ``clk``, ``rst_n``, ``scan_*``                  south edge, 50 to 56 um east of centre
sequencer    ``op_*``, ``ld_valid``                          west edge
sequencer    ``st_credit``, ``stat_*``, ``evt_*``            east edge
sequencer    ``cmd_*``, summaries of lanes 0 and 1           north edge, centre +/- 35 um
sequencer    summaries of lanes 2 and 3, clock, scan         south edge, centre +/- 15 um
top          ``ld_data`` slice of lane i                     west edge, within lane i's rows
top          ``st_data`` slice of lane i                     east edge, within lane i's rows
top          ``op_*``, ``ld_valid``                          west edge, middle row
top          ``st_valid``, ``st_credit``                     east edge, middle row
top          ``reg_*``                                       north edge, centre +/- 40 um
top          ``clk``, ``rst_n``, ``scan_*``                  south edge, centre +/- 50 um
===========  ==============================================  ====================================

6. Scan
=======

Every flip-flop is swapped to the SDFH flop of the same drive and Vt after
the floorplan, keeping its name, place and nets; the scan flop has only QN,
so the chains invert. The flow's own scan insertion is not used, because it
fails on this kit. After a first global placement the flops are stitched by
location. Each clock's flops are cut into strips by x, one a chain; a chain
runs out along the lower half of its strip and back along the upper half,
and ends on the flop of its strip nearest the scan output pin, which is also
timed in the functional mode. No chain ends on a synchronizer's first stage.

The chains are listed below.

===========  =======  ===================  ========================
Level        Chains   Ports                Flops a chain
===========  =======  ===================  ========================
lane         8        ``scan_*[7:0]``      1,452
sequencer    4        ``scan_*[3:0]``      614 or 615
top (clk)    3        ``scan_*[38:36]``    about 595
top          1        ``scan_*[39]``       82, the ``reg_clk`` flops
===========  =======  ===================  ========================

The lanes use bits 8i+7 to 8i of the top's scan ports and the sequencer bits
35 to 32, wired in the RTL.

7. Power grid
=============

7.1 Partitions
--------------

Each partition has rails on M1 and M2 along every row, M5 straps and M6
straps. The M6 straps are the partition's supply pins. The M5 straps pass
over the register file macros and meet their M4 supply bars, which repeat
every 0.768 um, with a via at each crossing.

The layers are listed below.

=======  =============  ===========  =============  ===================================
Layer    Width (um)     Pitch (um)   Direction      Role
=======  =============  ===========  =============  ===================================
M1, M2   0.018          0.540        horizontal     rails
M5       0.120          5.400        vertical       straps; cross the macros' M4 bars
M6       0.288          5.400        horizontal     straps and supply pins
=======  =============  ===========  =============  ===================================

At a 5.4 um pitch, a 6.75 um row segment in a lane's pin gap, or a
macro, can get only one M5 strap of a rail, and a rail or supply bar then
runs up to 5.3 um to it. The first routed lane (run L24) dropped 1.24% on
VSS at clock buffers on the far side of such a gap and 1.005% on VDD at a
macro with one VDD strap, against 1%. So, after placement and before the
clock tree (``flow/scripts/cts_bank_straps.tcl``), each such gap and macro
gets a second strap of that rail: a copy of its one strap with all of its
vias, moved along the M5 tracks to where it halves the longest run. Five
macros and four gaps take 17 straps in all. The placer does not read the
M5 grid, so the placement stays as it was; the routers see the new straps.

7.2 Top
-------

The top carries the same rails and M5 and M6 straps in its own rows. M7
straps run over the whole die and land on the partitions' M6 pins, and M8
and M9 form a mesh that carries power only. The M9 straps are the top's
supply pins. Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and
between M8 and M9 of 0.114 um, which keeps the cut spacing of the rule deck.

The layers above M6 are listed below. Pitch is that of a pair of straps,
one of each rail.

=======  =============  ===========  ==========  =============  ==============
Layer    Width (um)     Pitch (um)   Direction   Metal share    Ohm a square
=======  =============  ===========  ==========  =============  ==============
M7       0.544          10.800       vertical    10%            0.401
M8       1.600          6.400        horizontal  50%            0.401
M9       1.600          6.400        vertical    50%            0.401
=======  =============  ===========  ==========  =============  ==============

The mesh is sized from the current. The die draws about 404 mW at 0.7 V,
577 mA a rail over 111,100 um2 (3.6 W/mm2), and a lane draws 97.7 mW over
its 18,400 um2 (5.3 W/mm2). Each bump of a rail serves a 50 x 50 um cell,
13.0 mA. In its own direction a rail of straps of width w at pitch p has a
sheet resistance of R x p / w, where R is the layer's resistance a square:
1.6 ohm a square on M8 and M9 at the pitch of 6.4 um, twice that at
12.8 um. The drop across a uniformly loaded cell fed in its middle is
about k x I x R_s, with k of about 0.2 where the pad feeds two or three
straps and 0.3 where it feeds one. At 12.8 um (one or two straps under a
pad) that is about 10 mV within the bump array, and the die's edge rows,
which lie up to 48 um beyond the last bump row of a rail, read two to three
times as much. At 6.4 um it is about 4 mV, and every pad covers two or
three straps of its rail.

The width of 1.6 um and the spacing of 1.6 um between straps are those that
have passed the rule deck, and only the pitch was halved. The technology
LEF allows M8 up to 2.0 um wide and asks 1.0 um of spacing from a width of
1.0 um, so a wider mesh remains possible. M7 is unchanged, because at the
pins nearest a bump the drop through M7 and the via stack is under 1 mV. Its
straps of both rails take about 11% of the M7 tracks over the partitions,
which leaves about 5,200 tracks across each lane for the wires of the top
that cross it.

7.3 Bumps and drop budget
-------------------------

The grid is fed at bumps on a 50 um grid for each rail, the ground grid
offset by 25 um in both directions from the supply grid: 40 supply and 40
ground bumps, each a 16 um pad. The static drop limit of 3% a rail is shared
as 2% for the top and 1% inside each partition, with each macro taken at
2 mW.

Each pad feeds every M9 strap of its rail that it covers.
``flow/scripts/power_sources.tcl`` (``make -f flow/flow.mk power-sources``)
writes a feed point every 1 um along each such strap over the pad's height
into ``signoff/vector_unit.sources.toml``, which the top's sign-off settings
include: 1,785 points on VDD and 1,955 on VSS. The file is generated and
committed, and must be written again after any change of the grid or the
bumps.

The sign-off drop check draws each partition's whole current at one node
in the partition's middle, so it cannot judge the drop at the partitions'
pins. The project's drop check (``make check-ir``) stands in for it. It
solves the top's grid from the final DEF with the layout tool's grid solver
(``scripts/ir_top.tcl``), fed at the same points, and removes every
partition from the grid while keeping its M6 supply pins as wires. The
partition's current, from its own sign-off run, is drawn by loads every
2.7 um along those pins in proportion to their length. The top's own cells
draw the power of the top's sign-off run. ``scripts/check_ir.py`` then
holds the worst node of the top to 2%, and the worst pin of each partition
plus that partition's own drop of the same rail, from its sign-off run, to
3%.

The resistances are the kit's. M1 to M7 and the vias take the platform's
wire resistances, given in kilohm a micrometre at each layer's minimum
width. The platform gives M8 and M9 none, and they take M7's 0.401 ohm a
square, which lies above the extraction rules' values (8.45 and 8.89 ohm a
micrometre at 0.04 um, or 0.338 and 0.356 ohm a square), so the drop reads
on the safe side. Vias take 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7 and 6.3 on V8.

The drop before and after the mesh pitch was halved is listed below, with
the lanes at 97.7 mW and 0.695% of their own drop and the sequencer at
6.46 mW and 0.417% (VDD) and 0.333% (VSS). For this comparison M8 and M9
took the extraction rules' values, and the top's cells an estimate of
6.8 mW, spread evenly over them.

============================  =================  =================
Figure                        M8, M9 at 12.8 um  M8, M9 at 6.4 um
============================  =================  =================
VDD, top worst                3.175%             1.386%
VSS, top worst                2.624%             1.189%
VDD, worst lane with its own  3.870%             2.081%
VSS, worst lane with its own  3.319%             1.884%
============================  =================  =================

On the routed top of run T18, with M8 and M9 at 0.401 ohm a square and the
top's cells at the power of its sign-off run, ``make check-ir`` reads
1.596% on VDD and 1.302% on VSS on the top, and 2.291% and 1.997% with the
lane's own drop. The worst nodes lie over the lanes at the die's edges
farthest from a bump of their rail: VDD at the east end of lane 0's north
pins, VSS along the south pins of lane 3. Inside the bump array the drop is
2 to 5 mV.

Fed at the same points, the sign-off drop check reads 6.20% on VDD and
6.42% on VSS at the lanes' single nodes (run T18). That sink also pulls
down the top's own cells near the lanes, which read up to 2.53% on VDD and
3.33% on VSS there. Solved with each partition drawn at one node, the
project's script, run in the open solver on T17, gave the sign-off figures
within 0.6 mV (43.9 against 43.4 mV at lane 0's node, 18.2 against 17.7 mV
at the worst other node on VDD), so both solve the same grid from the same
feed points. The layout tool's solver, which ``make check-ir`` runs, reads
0.06 points more than the open solver on the same inputs (1.596% against
1.536% on VDD), and was not compared in the one-node form.

8. Clocking plan
================

``clk`` enters at the centre of the south edge. Each partition has its clock
pin on its own south edge beside its command pins, so that every partition's
clock pin lies near the die's centre line. Each partition builds its own
tree from LVT buffers with a skew bound of 20 ps, and is then padded at its
clock root to one mean insertion delay of 330 ps at the slow corner, just
above the lane's own tree. The register files are sinks of the lane's tree
and come within its skew. The top's tree balances its own registers against
the latency that the partitions' timing views give. ``reg_clk`` enters at
the centre of the north edge and clocks only the register port front end.
The front end's registers are placed near the control and status registers
east of the sequencer rather than in the north margin, because held there
their crossings into ``clk`` missed by up to 301 ps.

A lane clock gate drives a whole datapath register, whose flops the placer
spreads over up to 307 um of the lane's width. With one gated subtree
below each gate, the tree builder bridged up to 89 um between two of its
cells, and routed round the bank columns these wires gave up to 102 ps of
clock transition at the slow corner (run L24), against 60 ps. Before the
tree is built (``flow/scripts/cts_split_gates.tcl``), each gate whose
flops span more than 50 um is therefore copied once for each 50 um band
of them: every copy takes the same clock, enable and test enable and
drives the flops of its band, and the main tree carries the clock to
each copy. In run L27, 74 of the lane's 75 gates were split into 97 more
copies, and the worst routed clock transition was 56.9 ps.

The routed lane reaches its registers in 317 to 348 ps and its macros in
320 to 337 ps at the slow corner (run L27), and the sequencer in 322 ps.

Top-level clock plan
--------------------

The top's flops sit at the end of a deep tree, because the registers that
they exchange data with lie about 325 ps (slow) or 200 ps (fast) behind the
partitions' clock pins. Run T18 clocked every top flop within 20 ps of the
mean, 505 ps (slow) and 317 ps (fast) from the clock pin. The port budgets
count from the mean arrival with a ``-min`` of 0, and a hold check from a
port gets no clock reconvergence credit, so the 5% derates take about 32 ps
(fast) and 50 ps (slow) off it over the two whole clock paths. T18 mended
this with 3,239 hold cells at the west inputs. Paths between the top flops
and the lanes get credit for their shared trunk, 7 to 12 ps at the fast
corner, because the trees split 10 to 20 ps above the lanes' clock pins; a
split at the pins would gain at most 2 ps more, so the tree is left to
split where it does.

The plan counts every offset against the mean of the top's 1,912 flops of
``clk`` (its 5 other sinks are the partitions' clock pins), so the offsets
of the groups, weighted by their flops, sum to zero. Partition offsets count from the same
mean to the mean of the registers behind the clock pin. The slacks below
include A0's 5 ps of hold uncertainty, so a check meets A0 at 0 ps and B0
at 5 ps. They are the worst of each interface at the tree stage before hold
repair, on estimated wires, in run T18 (every group at the mean) and in run
T20 (the plan).

===============================  ==============  ==============  ==============
Interface                        Hold fast       Hold slow       Setup slow
                                 T18 / T20       T18 / T20       T18 / T20
===============================  ==============  ==============  ==============
West inputs to west registers    -44.8 / +0.9    -47.3 / +21.9   +9.1 / -48.4
West registers to lanes          +49.2 / +12.4   +116.0 / +52.4  +108.9 / +224.1
West registers to sequencer      +79.3 / +25.6   -- / +102.4     +230.5 / +332.3
West registers to ``op_ready``   +132.0 / +68.2  -- / +132.1     over 400
Lanes to east registers          -22.7 / -2.0    -21.6 / +12.2   +254.6 / +251.0
``st_credit`` to east registers  +48.6 / +48.2   -- / --         +185.5 / +180.3
East registers to outputs        +29.9 / +31.9   +70.8 / +75.6   -3.9 / -0.6
Sequencer to broadcast           +5.8 / -2.7     +19.9 / +19.6   over 400
Broadcast to lanes               +77.2 / +94.2   -- / --         +196.6 / +183.9
Lanes to reduction               +42.4 / +16.5   +59.2 / +46.7   over 400
===============================  ==============  ==============  ==============

A dash stands for a check with more than 150 ps (hold) or 400 ps (setup).
Each data bit through a lane meets two checks in a row, and a group's
offset moves slack from one to the other: the west inputs and the paths
into the lanes, then the lanes' outputs and the east outputs. In T18 the
west pair summed to 4.4 ps and the east pair to 7.2 ps at the fast corner,
which meets A0 but leaves B0 short by 5.6 and 2.8 ps, and the first check
of each pair carried the whole deficit. The plan moves the slack to the
first checks, and a group clocked earlier also loses derate with its
shorter tree, so that in T20 the pairs sum to 13.3 and 29.9 ps.

The aims are therefore as follows. The west registers go early by what
their inputs lack at the fast corner, about 40 ps, which the paths into
the lanes can give. Cells make the tree, so the slow corner follows at
about 1.6 times that, beyond the window of 42.55 ps (5% of the period) that
sign-off allows registers on port paths: they are listed as registers
clocked apart for pin timing in the top's sign-off settings. The west
registers hold a third of the flops and pull the mean 20 ps down, and the
other groups must sum against them. The broadcast, reduction and control
registers (``u_csr``, ``u_reg_front``, ``u_reset``) have no port paths in
the functional mode and go late with the partitions they serve, so the
sequencer-to-broadcast and lanes-to-reduction checks keep most of their
slack. The east registers are asked to come early, and lie where the sum
leaves them, within the window. The partitions' registers aim 25 ps (slow)
after the mean, which moves the lanes-to-east deficit onto the lanes'
inputs. The figures reached are those of T20 on extracted wires.

=========================  =====  =================  ==================  ==================
Group                      Flops  Aim (slow)         Reached slow        Reached fast
=========================  =====  =================  ==================  ==================
West registers             615    -60                -57.3 (-65 to -54)  -35.6 (-41 to -32)
East registers             515    within window      +15.7 (+11 to +19)  +8.0 (+5 to +13)
Broadcast, reduction and   782    with the           +33 to +37          +22 to +24
control                           partitions
Lane registers             --     +25                +31 to +40          +15 to +24
Sequencer registers        --     +25                +36.6               +25.5
=========================  =====  =================  ==================  ==================

The offset costs the west inputs' setup only on the load enable
``ld_valid``, which feeds the load slices' clock gates: their gating check
read -48.4 ps before repair and +31.1 ps on extracted wires, after the
repair buffered the enable's fan-out. The top's repairs keep 25 ps of setup
in hand for it, because flat timing takes the port budgets from the mean of
every register, the lanes' included, and reads this path 22 ps lower. The
data bits keep over 200 ps. The east outputs' setup reads +125.0 ps on
extracted wires. A few register
pairs between the west registers and the late groups cross the full offset
(three into broadcast registers and one into the reset stage, -62 to -64 ps
before repair), and delay cells mend them. ``reg_clk`` is not changed.

The shift mode times the same tree at a period of 10 ns, where the window
is 500 ps. The flow's repairs leave ``scan_en`` free and keep the scan
ports' hold checks, so the scan paths, chain hops between early and late
groups included, are repaired with the functional ones: T20 reads the same
worst hold in both modes, +7.9 ps (fast) on extracted wires.

Hold that remains is repaired with the kit's delay cells (``HB1xp67`` to
``HB4xp67``) at the ends that miss it only, to 8 ps above A0's
uncertainty: B0's extra 5 ps, and 3 ps because sign-off read the top's hold
2 ps below the flow and flat timing 0.5 ps below it. B0 freezes the tree, so its ECO mends only what its own
changes and extraction move. The tree builder builds the aims as skew from
latencies set on the flops before the tree
(``flow/scripts/top_clock_plan.tcl``), and reaches about two thirds of what
it is asked, so the settings ask -90 ps of the west registers and -20 ps
of the east ones (``flow/vector_unit/config.mk``). A partition more than
10 ps later than its aim after the tree has its clock pin fed from higher
in the tree; in T20 none was. The top's flow reports the timing of each
interface before repair, the group offsets, and the hold cells by the
interface they mend, after the tree and at the end.

9. Checks
=========

``scripts/check_floorplan.py`` holds each placed level and its flow settings
to this document: the start utilization within 2 points of its target, the
outline ratio within 0.5%, channels of at most 12 um, strips of at least
4 um, the row order and partition orientations, facing macro pairs on the
row grid with their keep-outs, pin sides by interface, the top routing layer
and the supply pin layer, every flop a scan flop, and every chain whole,
within one clock and ending on no synchronizer's first stage.
