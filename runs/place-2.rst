place-2: first placement of the chosen design
=============================================

``make ci-flow`` on the design with two candidate filters: synthesis, floorplan, power grid, scan
swap and stitching, timing-driven global placement with repair, and detailed placement, with 8
threads. The floorplan and placed-design checks passed (32 of 32 floorplan items, constraints
clean in both modes, every supply pin connected).

Lines from the reports::

    [INFO GPL-0016] Core area:                   29296.819 um^2
    PASS aspect: core 195.156 x 150.120 um, 1.300:1
    PASS start_utilization: 46.1% of 29297 um2 (netlist cells 6477 um2, SRAMs 7022 um2)
    PASS scan_balance: lengths 433 to 434 flops
    worst slack max -0.12
    tns max -0.32
    slvt: 49120 cells in build/flow/place.odb, LVT 10640, RVT 32489, SLVT 5991 (12.20%, limit 32%)

The worst paths end in the correlation lanes' product registers, from the diamond unit's operand
register through the operand select and the Booth reduction. The operand and phase selects fan out
to all 18 lanes, and buffering that fan-out costs about 190 ps. At -0.12 ps the placed design is
within the 5% of the period that this stage aims at, so no RTL change was made for it.

Not run at this stage: the clock tree, hold at the fast corner, routing and parasitics. The slack
is with ideal clocks and the flow's wire estimate, so it is an estimate, and the SRAM read path
rests on the SRAM's typical-only timing view with a 10% derate.
