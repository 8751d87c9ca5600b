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
S6     sequencer    routed     +15.1     0           +12.3      0          0      2,780       ``vseq_route.rst``
T9     top          placed     +62.3     0           +8.1       --         --     --          ``top_place.rst``
T10    top          placed     -290.9    -411        +2.0       --         --     --          ``top_place.rst``
T11    top          placed     +47.8     0           +5.3       --         --     --          ``top_place.rst``
T14    top          routed     +19.1     0           +13.0      --         0      --          ``top_route.rst``
=====  ===========  =========  ========  ==========  =========  =========  =====  ==========  ========================

For a routed run, slack is that of the flow's final report on extracted
parasitics (setup at the slow corner, hold the worse of both corners),
overflow that of its global route with the level's own capacities, and
DRC the router's count. L24 and S6 are the present state of the lane and
the sequencer, and T14 that of the top, on the outline of commit
``465f5c0`` (die 408.240 x 272.160 um). T14 placed the top's netlist of
commit ``eee27c4`` with the placement hook of T11 (+41.9 ps at placement)
over the partitions' routed views, balanced its tree against them and
routed with no violations. Two top runs between T11 and T14 stopped at
global routing, because the partitions' abstracts first covered their own
edge pins (1,082, then 18 and 78 pins unreachable); the abstracts now keep
their shapes as drawn along the edge.

The target is a WNS of -43 ps or better at every level at placement. Only
the sequencer meets it. L6, S5 and T8 are the present state, on the outline
that ``flow/floorplan.py`` computed from the netlists of commit ``0ba6218``
(die 411.696 x 274.320 um); L5, S4 and T7 placed the same netlists on the
earlier outline, which held the lane at 66.7% at the start. The top's
overflow counts only its own wires, over the partitions' views.

Sign-off runs
=============

The whole sign-off command was run once at each routed level, with
``--record``, so that ``runs/signoff.csv`` holds its figures. The table
below gives each verdict with the checks that failed.

===========  ======  =========  ===========  ===========  ===========================================
Level        Run     Commit     Setup (ps)   Hold (ps)    Verdict and failed checks
===========  ======  =========  ===========  ===========  ===========================================
lane         L24     3bb5172    +13.2        +5.8         FAIL: ir (1.24%), electrical (one clock
                                                          buffer input at 101.8 ps), structure (an
                                                          unread bit, since listed with its reason)
sequencer    S6      3bb5172    +21.5        +12.2        FAIL: bench (run while the bench was being
                                                          edited; the bench passes at the commit)
===========  ======  =========  ===========  ===========  ===========================================

Both runs passed slack at every mode and corner, clocks and the port
budgets, DRC, LVS, equivalence of the routed netlist, gate-level
simulation, crossings and coverage (100% of lines and branches). The
antenna check found nothing to judge at either level (N/A). The
sequencer's drop was 0.42%; its mutants were caught at 90%, the lane's at
93%.
