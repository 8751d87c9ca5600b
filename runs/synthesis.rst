.. ===========================================================================
.. synthesis.rst : first synthesis of each level and LANE_MULTS
.. ===========================================================================

=============================================
First Synthesis and the Lane Multiplier Count
=============================================

1. Run
======

Each level was synthesized on its own with ``make synth-vlane``,
``make synth-vseq`` and ``make synth-top`` (synthesis tool version 0.19.0,
settings in ``tools/README.rst``), at the slow corner with the LVT, RVT and
SLVT libraries and the constraints of the functional mode. The top took
``vseq`` and ``vlane`` as black boxes. The lane was also built with
``LANE_MULTS`` of 8 and 4 by a parameter of the run, without changing the
RTL. The RTL was still being written, so the figures describe the sources
of that day and will move.

2. Results
==========

The table below gives the standard cells of each level, without the
register file macros, and the slack by the synthesis tool's estimate of the
layout (wires, clock tree and port buffers), before any repair. The lane's
area includes its 8 macros (2,201.5 um2 by their Liberty).

=============================  ========  =========  ==========  ============  =============
Level                          Cells     Registers  Area (um2)  Slack (ps)    SLVT share
=============================  ========  =========  ==========  ============  =============
``vlane``, ``LANE_MULTS`` 16    47,965    11,616     9,774.4     -29           11.0%
``vlane``, ``LANE_MULTS`` 8     40,656    11,332     8,891.5     -28           10.2%
``vlane``, ``LANE_MULTS`` 4     37,253    11,191     8,446.5     -28            9.1%
``vseq``                        15,208     2,246     1,972.4      +3           16.7%
``vector_unit`` (own logic)      4,782     1,866       748.3      +3            1.5%
=============================  ========  =========  ==========  ============  =============

With ``LANE_MULTS`` at 16 the unit holds 4 x 47,965 + 15,208 + 4,782 =
211,850 cells, against 320,000 planned (67,000 per lane, 35,000 for the
sequencer, 20,000 for the top). Every level is below its plan, and every
level fits the sign-off command's limit of about 110,000 cells.

The SLVT share stays under 17% at every level, well inside the limit of
35%. The share must be checked again after layout, because timing repair
adds fast cells.

3. Lane multiplier count
========================

``LANE_MULTS`` is set to 16. The choice among 4, 8 and 16 goes to the value
whose lane comes nearest to 67,000 cells and whose unit comes nearest to
320,000. At 16 the lane has 47,965 cells (unit 211,850), at 8 it has 40,656
(unit 182,614) and at 4 it has 37,253 (unit 169,002). All three are below
the plan, so the largest value is the nearest on both counts. It is also
the planned value, which gives the full complex rate of one MAC group a
cycle. No function is padded or cut to move the count.

The multipliers account for only about 7,300 cells of the lane between 4
and 16. Most of the lane is registers (load buffer, operand queues, mask
shadow and pipeline), which do not scale with ``LANE_MULTS``.

4. Open points
==============

The lane misses the estimate by 29 ps. The latest path runs from an
operand queue register through the store selection to the ``st_data``
output, which must be at the pin by 30% of the period under the partition
budget. The sequencer and the top meet the estimate with 3 ps to spare.

The top instantiates ``vseq`` and ``vlane`` with a ``LANE_MULTS`` override.
A hardened block must be instantiated without parameters, because the
netlist of the top then carries the override on the black boxes and the
timer refuses to read it. With the override removed by hand, the early
sign-off run of the top passed. The early sign-off runs of ``vlane`` and
``vseq`` passed on their netlists.
