route-1: first clock tree, routing and ECO attempt
==================================================

The first pass of the back end on the placed design of place-2, in a build tree of its own with 8
threads, using the first versions of the back-end scripts (revised afterwards): clock trees for ``clk`` and ``ring_clk`` with the trunk held to M5 and M6, timing repair
after the tree with the SDC read again, global routing with repair, detailed routing, fillers, then
extraction and the ECO stage.

Lines from the reports::

    worst slack max -9.59          (after repair at global route, flow wire estimate)
    worst slack min 1.68
    [INFO DRT-0199]   Number of violations = 0.
    Design area 14639 um^2 50% utilization.
    Vt share of 53779 cells: LVT 20.9%, RVT 66.9%, SLVT 12.2%
    eco routed: setup -44.1 ps, hold -6.7 ps, 43 slew and capacitance violations
    [ERROR DRT-1231] Pin u_core_settings.set1_coeff\[52\]_reg/SI does not have access point

Detailed routing finished with no violation in about 32 minutes. With parasitics extracted from the
routed wires the slow corner read -44.1 ps (TNS -246 ps) and the fast corner's hold -6.7 ps, both
in the flow's own timing view. The clock tree showed up to 387 ps of setup skew between the
ring node's registers and its staging gate, and 230 ps in the core between the candidate pipeline
and the correlation array's accumulator gates, so the gated branches are balanced poorly.

The ECO stage repaired 25 setup and 35 hold endpoints with 36 hold buffers and 39 Vt swaps, then
stopped in the incremental detailed route on DRT-1231, a scan input pin without an access point on
a net that the ECO had not touched. The closing notes of the sign-off tool describe that trap (the
cure is to destroy that net's wires as well and route again). The filler insertion of the first
attempt had also failed, on a filler list that named no RVT filler.

Not reached in this run: GDS, hand-off views and the full sign-off run. Timing figures here are
the flow's, not sign-off's, and rest on the SRAM's typical-only view, so they are estimates.
