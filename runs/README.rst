.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

===========
Layout Runs
===========

Every run below was made with the layout flow of ``flow/`` on the level's
synthesized netlist at full size, at 851 ps with the slow and fast corners
and 5% derates. Slack is the slow corner's setup and the worse corner's
hold, at placement with ideal clocks and placement parasitics, so every
figure is an estimate. Overflow is that of a trial global route on the
placed design, in tracks over capacity. No run has been routed yet, so no
DRC count exists. Area is the standard-cell area without macros or
partitions. Runs that decided something have a record, named in the last
column.

=====  ===========  =========  ========  ==========  =========  =========  =====  ==========  ========================
Run    Level        Stage      WNS (ps)  TNS (ps)    Hold (ps)  Overflow   DRC    Area (um2)  Record
=====  ===========  =========  ========  ==========  =========  =========  =====  ==========  ========================
L1     lane         placed     -49.8     -3,271      +5.8       --         --     9,812       ``floorplan_first.rst``
L2     lane         placed     -77.0     -3,728      +3.4       --         --     10,094      ``lane_place.rst``
L3     lane         placed     -58.0     -1,798      +5.8       --         --     10,116      ``lane_place.rst``
L4     lane         placed     -100.7    -4,287      +5.8       37,826     --     10,159      ``lane_place.rst``
S1     sequencer    placed     +47.7     0           +7.6       --         --     2,447
S2     sequencer    placed     +46.3     0           +3.6       5          --     2,445
S3     sequencer    placed     +13.6     0           +3.6       6          --     2,688
T1     top          placed     -719.2    -31,703     +8.1       --         --     1,768       ``top_place.rst``
T2     top          placed     -558.7    -49,468     +10.9      --         --     1,818       ``top_place.rst``
T3     top          placed     -1,415.3  -152,432    +8.2       --         --     1,493       ``top_place.rst``
T4     top          placed     -526.3    -17,604     +8.2       --         --     1,606       ``top_place.rst``
T5     top          placed     -382.1    -5,724      +8.2       0          --     1,517       ``top_place.rst``
T6     top          placed     -534.5    -2,133      +8.2       0          --     1,562       ``top_place.rst``
L5     lane         placed     -81.4     -9,713      +5.8       66,140     --     11,149      ``bench_and_fixes.rst``
S4     sequencer    placed     +18.9     0           +9.1       0          --     2,743       ``bench_and_fixes.rst``
T7     top          placed     -228.0    -2,466      +8.2       0          --     1,548       ``bench_and_fixes.rst``
L6     lane         placed     -89.3     -5,265      +5.4       30,948     --     11,085      ``bench_and_fixes.rst``
S5     sequencer    placed     +24.0     0           +5.2       0          --     2,760       ``bench_and_fixes.rst``
T8     top          placed     -181.5    -2,128      +8.3       0          --     1,671       ``bench_and_fixes.rst``
L7     lane         placed     -114.4    -3,372      +4.8       72,507     --     11,168      ``lane_congestion.rst``
L8     lane         placed     -106.2    -2,199      +3.5       45,821     --     11,120      ``lane_congestion.rst``
L9     lane         placed     -80.4     -1,129      +4.8       29,941     --     11,128      ``lane_congestion.rst``
L10    lane         placed     -83.2     -1,603      +3.7       27,961     --     11,162      ``lane_congestion.rst``
L11    lane         placed     -37.6     -521        +4.7       30,370     --     11,144      ``lane_congestion.rst``
L12    lane         placed     -261.5    -58,873     +0.7       25,927     --     9,994       ``lane_congestion.rst``
L13    lane         placed     -180.2    -7,087      +3.5       52,360     --     11,276      ``lane_congestion.rst``
L14    lane         placed     -20.5     -274        +4.9       44,773     --     11,101      ``lane_congestion.rst``
L15    lane         placed     -13.7     -118        +4.8       24,828     --     11,083      ``lane_congestion.rst``
L16    lane         placed     -32.5     -531        +4.1       37,409     --     11,146      ``lane_congestion.rst``
L17    lane         placed     -74.0     -1,526      +4.8       23,991     --     11,056      ``lane_congestion.rst``
L18    lane         placed     -16.8     -138        +4.8       14,443     --     11,103      ``lane_congestion.rst``
L19    lane         placed     -44.6     -2,025      +4.7       16,513     --     11,062      ``lane_congestion.rst``
L20    lane         placed     -50.0     -620        +4.8       10,426     --     11,053      ``lane_congestion.rst``
L21    lane         placed     -154.4    -2,974      +4.8       20,185     --     11,159      ``lane_congestion.rst``
L22    lane         placed     -2.7      -3          +4.3       9,722      --     11,106      ``lane_congestion.rst``
L23    lane         placed     -85.3     -436        +5.8       20,454     --     11,188      ``lane_route.rst``
L24    lane         routed     +6.2      0           +8.3       73         0      11,944      ``lane_route.rst``
L25    lane         routing    --        --          --         --         ~700   --          ``lane_route.rst``
L26    lane         routed     --        --          --         3,339      3      --          ``lane_route.rst``
L27    lane         routed     +1.6      0           +10.1      37         0      11,555      ``lane_route.rst``
S6     sequencer    routed     +15.1     0           +12.3      0          0      2,780       ``vseq_route.rst``
T9     top          placed     +62.3     0           +8.1       --         --     --          ``top_place.rst``
T10    top          placed     -290.9    -411        +2.0       --         --     --          ``top_place.rst``
T11    top          placed     +47.8     0           +5.3       --         --     --          ``top_place.rst``
T14    top          routed     +19.1     0           +13.0      --         0      --          ``top_route.rst``
T15    top          routed     +25.0     0           +10.2      --         0      1,963       ``top_route.rst``
T16    top          routed     +21.3     0           +10.5      --         0      --          ``top_route.rst``
T17    top          routed     +38.5     0           +12.0      --         0      1,989       ``top_route.rst``
T18    top          routed     +38.4     0           +11.3      --         0      1,984       ``top_route.rst``
L28    lane         B0 ECO     +0.5      0           +5.1       --         0      11,574      ``b0_eco.rst``
S7     sequencer    B0 ECO     +15.1     0           +7.3       --         0      2,780       ``b0_eco.rst``
T19    top          B0 ECO     +38.4     0           +6.3       --         0      1,990       ``b0_eco.rst``
T20    top          routed     +31.1     0           +7.9       --         0      1,558       ``top_hold.rst``
T21    top          B0 ECO     +31.1     0           +2.9       --         0      1,563       ``top_hold.rst``
L29    lane         routed     +10.0     0           +10.0      --         0      12,182      ``load_summaries.rst``
L30    lane         routed     +19.0     0           +10.1      --         0      12,226      ``load_summaries.rst``
S8     sequencer    routed     +15.1     0           +12.3      0          0      2,780       ``load_summaries.rst``
T22    top          routed     +49.1     0           +8.0       --         3      1,580       ``load_summaries.rst``
T23    top          routed     +49.1     0           +8.0       --         0      1,580       ``load_summaries.rst``
L31    lane         B0 ECO     +2.5      0           +5.1       --         0      12,237      ``load_summaries.rst``
S9     sequencer    B0 ECO     +15.1     0           +7.3       --         0      2,780       ``load_summaries.rst``
T24    top          B0 ECO     +49.1     0           +3.0       --         0      1,583       ``load_summaries.rst``
T25    top          routed     +39.7     0           +8.3       --         0      1,586       ``load_summaries.rst``
T26    top          B0 ECO     +39.7     0           +3.3       --         0      1,588       ``load_summaries.rst``
T27    top          B0 ECO     +39.7     0           +3.3       --         0      1,592       ``load_summaries.rst``
S10    sequencer    routed     +18.7     0           +12.4      --         0      2,873       ``load_summaries.rst``
T28    top          routed     +21.4     0           +8.5       --         0      1,617       ``load_summaries.rst``
S11    sequencer    B0 ECO     +18.7     0           +7.4       --         0      2,873       ``load_summaries.rst``
T29    top          B0 ECO     --        --          --         --         --     --          ``load_summaries.rst``
S12    sequencer    routed     +18.4     0           +12.3      --         0      2,845       ``load_summaries.rst``
T30    top          routed     +11.1     0           +7.5       --         0      1,599       ``load_summaries.rst``
S13    sequencer    B0 ECO     +18.4     0           +7.3       --         0      2,846       ``load_summaries.rst``
T31    top          B0 ECO     +11.1     0           +2.5       --         0      1,607       ``load_summaries.rst``
S14    sequencer    placed     +32.9     0           +8.3       0          --     2,912       ``load_summaries.rst``
L32    lane         stopped    --        --          --         --         9,091  --          ``load_summaries.rst``
L33    lane         routed     +6.4      0           +10.0      --         0      --          ``load_summaries.rst``
T32    top          routed     +33.1     0           +8.0       --         0      --          ``load_summaries.rst``
L34    lane         routed     +4.9      0           +10.0      --         0      --          ``load_summaries.rst``
T33    top          routed     +32.2     0           +6.8       --         0      --          ``load_summaries.rst``
L35    lane         routed     +11.2     0           +10.1      --         0      12,009      ``load_summaries.rst``
S15    sequencer    routed     +13.1     0           +12.4      --         0      2,905       ``load_summaries.rst``
T34    top          routed     +31.6     0           +7.8       --         0      1,617       ``load_summaries.rst``
L36    lane         B0 ECO     +1.0      0           +5.1       --         0      12,020      ``load_summaries.rst``
S16    sequencer    B0 ECO     +13.1     0           +7.4       --         0      2,905       ``load_summaries.rst``
T35    top          B0 ECO     +31.8     0           +2.8       --         0      1,623       ``load_summaries.rst``
T36    top          routed     +29.8     0           +8.3       --         0      1,612       ``load_summaries.rst``
T37    top          routed     +29.8     0           +8.3       --         0      1,612       ``load_summaries.rst``
T38    top          B0 ECO     +29.8     0           +3.3       --         0      1,618       ``load_summaries.rst``
=====  ===========  =========  ========  ==========  =========  =========  =====  ==========  ========================

For a routed run, slack is that of the flow's final report on extracted
parasitics (setup at the slow corner, hold the worse of both corners),
overflow that of its global route with the level's own capacities, and
DRC the router's count. L27 and S6 were the lane and the sequencer of
releases 1.0 and 1.1, and T18 the top of release 1.0, all on the outline of commit
``465f5c0`` (die 408.240 x 272.160 um) and the netlists of commit
``eee27c4``. L27 and S6 were rebuilt from a clean build folder at commit
``046321e`` and came out as before, to the figure. T17 is T16 with the M8
and M9 mesh at half its pitch, for the drop at the bumps, and T18 is T17
over partition views whose edge pins stop at the open band along the edge
(Top Clock Tree, Routing and Final Database, section 7). L27 keeps the placement of L22 and L24 and changes the clock
gates and the supply straps after it (``lane_route.rst``, section 4); the
last incremental pass of its global route started from an overflow of
37 tracks, counted as for L24. T16 is T15 placed, routed and
finished anew over the partitions' new abstracts, whose edge pins carry the
partitions' own wires and vias (Top Clock Tree, Routing and Final Database, section 6). T15
places the top anew over L27's and S6's routed views with the flow of
T14. T14 placed the top's netlist with the placement hook of T11 (+41.9
ps at placement) over the partitions' routed views, balanced its tree
against them and routed with no violations. Two top runs between T11 and
T14 stopped at global routing, because the partitions' abstracts first
covered their own edge pins (1,082, then 18 and 78 pins unreachable); the
abstracts now keep their shapes as drawn along the edge.

L29 to T24 are the levels built from the netlist of the lane's change
after the freeze (a load's mask summaries from its result, commit
``fc89d3d``): L30 is L29 with a repeater on the clock net that broke the
clock transition limit, S8 the sequencer built again with S6's figures, T23
the top over L30 and S8 with the nets of T22's three router markers routed
again, T25 the top built again from T23's placement with its port buffers
kept from the repairs after the tree, and L31, S9 and T27 the B0 ECO on
L30, S8 and T25, T27 with those port buffers open to sizing (T24 and T26
were the B0 ECO on T23 and T25 before that) (``load_summaries.rst``).
S10 and T28 (A0) and S11 and T29 (B0) are the sequencer and the top
built from the netlists of commit ``434b896`` (a store may leave the op
queue early, and the register port starts an access only while
``reg_req`` is high); the lane, built again from the same netlist there,
came out byte-identical to L30 and L31. S10's synthesized cells filled
68.7% of its core at the start, against 66% +-2, and T29's figures were
not kept before the next build overwrote them. S12 and T30 (A0) and S13
and T31 (B0) are the same levels from commit ``4321549``, whose op queue
selects fewer fields for the early store (67.8% at the start).
The runs from S14 on are of the load path, which reads the lanes' load
buffers by slot (commit ``cd7a969`` and the flow commits after it). S14
placed the sequencer synthesized at the default effort (70.9% at the
start); every later sequencer is synthesized at the longest search effort
(67.9%). L32 left the lane's pins to the IO placer and was stopped in
detailed routing; L33 on the pin map of L30 routed with four clock pins
over 60 ps, and T32 over it had one pair of V6 cuts 40 nm apart; L34
mended the clock pins with repeaters after routing, which skewed the lane,
and T33 over it had the pair mended and failed the project's flat hold.
L35 builds the lane's tree with buffers on long wires. T34 and T35 (over
L35) met every project check, but the placer had left the port op_valid
without a buffer, which both sign-off runs refused; T36 has the buffer and
kept two V6 cut pairs through the marker step's rounds, which T37 routed
away with kept keep-outs. L35, S15 and T37 (A0) and L36, S16 and T38 (B0)
are the present state of every level, on the outline of the freeze, built
in the release clone of round R7 at commit ``cf6b9f4``; the same clone
built them again at ``5ef9c7c`` with the same DEFs and new GDS, which
sign-off round R8 judged (``load_summaries.rst``, section 8). Round R9
built every level again at ``aa1b0cc`` from an empty build folder, with the
flow's figures of each run above and the partitions' sign-off figures of
R8, and judged them (``load_summaries.rst``, section 9).

T20 is T18's placement with the top's clock plan (floorplan document,
section 8) and its hold repair with the kit's delay cells, and T21 the B0
ECO on it (Top-Level Hold Cells, sections 2 and 3); T21's hold is at B0's
10 ps of uncertainty.

L28 and S7 are the B0 ECO applied to copies of L27 and S6, and their hold
is read with the B0 uncertainty of 10 ps (``b0_eco.rst``); the A0 runs keep
5 ps.

The target is a WNS of -43 ps or better at every level at placement. The
lane's placement (L22, kept by L24 and L27) reaches -2.7 ps, the
sequencer's +23.6 ps and the top's +41.3 ps with no overflow at the placed
trial route (T18; T17 had +5.6 ps with an overflow of 8). T16 had +5.9 ps (on a register-port
crossing path under its maximum delay, with an overflow of 8 at the placed
trial route; measured by the CI run on a clean clone of ``4e50a3c``, whose
top is T16's to the byte in its final report). T15 had +54.1 ps and T11
+41.9 ps, with the placement hook that T14 to T16 use; the new abstracts'
pin shapes gave T16 another placement. Earlier runs used the outline that ``flow/floorplan.py``
computed from the netlists of commit ``0ba6218`` (die 411.696 x 274.320
um) or one before it. The top's overflow counts only its own wires, over
the partitions' views.

Sign-off runs
=============

The whole sign-off command was run at each routed level with
``--record``, so that ``runs/signoff.csv`` holds its figures. The table
below gives each verdict with the checks that failed. L24 and T14 are
earlier states, kept for the record.

===========  ======  =========  ===========  ===========  ===========================================
Level        Run     Commit     Setup (ps)   Hold (ps)    Verdict and failed checks
===========  ======  =========  ===========  ===========  ===========================================
lane         L24     3bb5172    +13.2        +5.8         FAIL: ir (1.24%), electrical (one clock
                                                          buffer input at 101.8 ps), structure (an
                                                          unread bit, since listed with its reason)
sequencer    S6      3bb5172    +21.5        +12.2        FAIL: bench (run while the bench was being
                                                          edited; the bench passes at the commit)
top          T14     c877b5e    --           --           stopped in drc after 78 minutes, to move on
                                                          to T15; every check that had ended passed
lane         L27     cd6ca62    +7.3         +10.1        FAIL: ir and electrical, only because their
                                                          pending rows of L24 were still listed
                                                          (drop 0.695%, clock transition 56.9 ps)
top          T15     cd6ca62    +28.2        +10.0        FAIL: routing (time-out in one tile), drc
                                                          (3 via pairs), levels (the partitions'
                                                          runs were not yet on record)
sequencer    S6      99dd3c2    +21.5        +12.2        PASS
lane         L27     99dd3c2    +7.3         +10.1        PASS
top          T16     2418e9c    +24.4        +10.1        stopped before routing, drc, levels and
                                                          mutants ended; 23 checks passed, ir
                                                          failed (5.44% at the lanes' one current
                                                          node, listed); levels passed alone;
                                                          drc alone: PASS on 230
                                                          of 1,148 windows
sequencer    S6      046321e    +21.5        +12.2        PASS (rebuilt from a clean build folder)
lane         L27     4bb8ae2    +7.3         +10.1        PASS (rebuilt from a clean build folder)
top          T17     80ba7bb    --           --           stopped after 27 minutes on a routing marker
                                                          (``top_route.rst``, section 7.3)
top          T18     b6b1fba    +41.2        +10.7        OPEN: 28 checks passed, among them routing,
                                                          drc, levels and mutants; ir open on its
                                                          ``tool:`` items (one node a partition)
lane B0      L28     a9d534f    +5.9         +5.1 at      PASS (``b0_eco.rst``)
                                             10 ps
seq. B0      S7      a9d534f    +21.1        +7.2 at      PASS (``b0_eco.rst``)
                                             10 ps
top B0       T19     8d26422    +41.2        +5.7 at      OPEN: 29 checks passed; ir open on its
                                             10 ps        ``tool:`` items (``b0_eco.rst``)
sequencer    R1      342e29a    +21.5        +12.2        PASS (release run, ``release.rst``)
lane         R1      342e29a    +7.3         +10.1        PASS
seq. B0      R1      342e29a    +21.1        +7.2 at      PASS
                                             10 ps
lane B0      R1      342e29a    +5.9         +5.1 at      PASS
                                             10 ps
top          R1      342e29a    +41.2        +10.7        OPEN: 28 checks passed; ir open on its
                                                          ``tool:`` items
top B0       R1      342e29a    +41.2        +5.7 at      OPEN: 29 checks passed; ir open on its
                                             10 ps        ``tool:`` items (run again after the
                                                          first start was killed for memory)
sequencer    R2      a01220b    +21.5        +12.2        PASS (release run, ``release.rst``)
lane         R2      a01220b    +7.3         +10.1        PASS
seq. B0      R2      a01220b    +21.1        +7.2 at      PASS
                                             10 ps
lane B0      R2      a01220b    +5.9         +5.1 at      PASS
                                             10 ps
top          R2      a01220b    +28.9        +6.0         OPEN: 28 checks passed; ir open on its
                                                          ``tool:`` items (run again after the
                                                          first start was killed for memory)
top B0       R2      a01220b    +28.9        +0.9 at      OPEN: 29 checks passed; ir open on its
                                             10 ps        ``tool:`` items
sequencer    R3      ecf1087    +21.5        +12.2        PASS (``load_summaries.rst``, section 4)
lane         R3      ecf1087    +28.1        +9.4         PASS
seq. B0      R3      ecf1087    +21.1        +7.2 at      PASS
                                             10 ps
lane B0      R3      ecf1087    +20.5        +4.4 at      PASS
                                             10 ps
top          R3      ecf1087    +42.2        +7.1         FAIL: drc (no GDS, written again by an
                                                          own check beside it), levels (partitions'
                                                          GDS written again after their runs)
top B0       R3      ecf1087    +42.2        +2.1 at      OPEN: 29 checks passed; ir open on its
                                             10 ps        ``tool:`` items
sequencer    R4      75be6ae    +21.5        +12.2        PASS (release run, ``load_summaries.rst``,
                                                          section 5)
lane         R4      75be6ae    +28.1        +9.4         PASS
seq. B0      R4      75be6ae    +21.1        +7.2 at      PASS
                                             10 ps
lane B0      R4      75be6ae    +20.5        +4.4 at      PASS
                                             10 ps
top          R4      75be6ae    +42.2        +7.1         OPEN: 28 checks passed; ir open on its
                                                          ``tool:`` items
top B0       R4      75be6ae    +42.2        +2.1 at      OPEN: 29 checks passed; ir open on its
                                             10 ps        ``tool:`` items
===========  ======  =========  ===========  ===========  ===========================================

The passing runs were made on commit ``bae0295`` with the open items that
commit ``99dd3c2`` then recorded. The sequencer's database of S6 was rebuilt from its placement with the
flow of commit ``cd6ca62`` and came out the same byte for byte, so S6 stands
for both. Both passing runs passed every check, with slack at every mode
and corner, clocks and the port budgets, DRC, LVS, equivalence of the
routed netlist, gate-level simulation, crossings, coverage (100% of lines
and branches) and static drop (lane 0.695%, sequencer 0.42%); the antenna
check found nothing to judge (N/A). Mutants were caught at 93% (lane) and
97% (sequencer), and in the control sets at 85%.

T15 passed 26 checks: among them slack (setup +28.2 ps, hold +10.0 ps),
clocks, electrical, LVS, static drop (0.45% against 2%), equivalence,
gate-level simulation, crossings and mutants (97%; control 90%). Its
levels check passed in a run of its own (``--only levels``) once the
partitions' runs were on record. Its routing check ran out of time in tile
17, as in T14; a routing check with six times the time-outs was started
after it. Its drc check, on 230 of the die's 1,148 windows, found two V4
and one V5 pair 24 nm apart (33 nm allowed), all where a partition's edge
pins meet the top's wiring. These three are listed in ``signoff/pending``.

T16's whole run (``signoff run signoff/vector_unit.toml --out
build/signoff/vector_unit -j 6 --record``) ran for 115 minutes. Of the
checks that ended, all passed but ir: slack (setup +24.4 ps at the slow corner, hold
+10.1 ps at the fast one, both modes), clocks, electrical, LVS, equivalence,
gate-level simulation, bench, coverage, crossings and power among them.
The drop check counted each lane at its own run's 97.7 mW for the first
time and drew it at one node in the lane's middle (Top Clock Tree, Routing and Final Database,
section 6.3). The run was stopped in its routing and drc checks: the
routing check runs the checker in strips, one thread each, three strips
for each of two tile sizes, about half an hour a strip, and drc had done
53 of 230 windows on the two job slots that it was left. Since the run was
stopped, ``runs/signoff.csv`` holds no figures of it. The levels check then
passed alone (``--only levels``), and drc passed alone with eight jobs
(``--only drc``, 113 minutes, on 230 of the die's 1,148 windows; T15 had
failed its sample with three via pairs). The checker of the routing check was run by hand over the
whole die in twelve strips side by side (Top Clock Tree, Routing and Final Database,
section 6.2).
