route-3: ECO with an earlier phase select, a latch buffer and larger clock gates
==============================================================================

The routed database of route-2 went through the ECO stage of commit 961444e, then ``make signoff``
with the same thread counts. The ECO moved the clock pins of the correlation array's two phase
selects two levels up their free branch, put a BUFx4 halfway between the scan lockup latch and
its driver, and swapped every ICGx1 whose output slewed over 45 ps at SS to ICGx4 (13 gates,
from 49 to 100 ps).

Lines from the reports::

    eco: u_corr_array.select_one_reg clocked from clknet_0_clk_free_2_13661
    eco: u_corr_array.u_gate_accumulate_one.u_icg resized to ICGx4_ASAP7_75t_L, 99.8 ps at its output
    eco: 1075 cells added or changed, 1849 nets rewired
    eco repaired: setup 4.9 ps, hold 3.1 ps, 0 slew and capacitance violations
    FAIL  slack  fail hold/func/FF: -0.004575 ns, luma_data[7] to u_luma_store.u_buffer.entry[0][7]_reg/D;
                 13 of 14265 endpoints miss
    FAIL  clocks fail port_skew/func/SS/clk: 0.061968 ns (at most 0.0476),
                 u_corr_array.g_lane[4].u_lane.product_carry_q[12]_reg/CLK at 0.4113, mean 0.3493
    clock slew func TT: 8338 pins on 629 clock nets, worst 58.3 ps, 0 over 60 ps

Setup met at every corner (+2.2 ps at SS) and the lockup latch's clock pin came under the limit,
but the larger gates made their trees 15 to 30 ps earlier. Among the registers on port paths are
the ends of the scan chains, which include accumulator flops behind those gates and product flops
on the late free branch, so their clock arrivals spread from 0.310 to 0.411 ns, more than twice
the 47.6 ps that the port-skew limit allows on each side of the mean. The mean fell from 0.365 to
0.349 ns, which moved the input paths' data earlier and left 13 luma input flops 2 to 5 ps short
of hold at FF. The own clock-slew check passed at TT and FF and found only four luma SRAM gate
inputs over 60 ps at SS (worst 64.5 ps).

The next ECO keeps the select and latch changes and leaves the gates at their size, which puts
the clock arrivals at the port registers back where route-2 had them.

================================ ============ ============
Figure                           route-2      route-3
================================ ============ ============
Setup, SS, ``func``              -19.0 ps     +2.2 ps
Hold, worst (FF)                 +0.2 ps      -4.6 ps
Port skew, ``func``, SS          46.8 ps      62.0 ps
Clock-pin slew at TT (signoff)   67.4 ps      41.1 ps
Own clock-slew check, SS / TT    21 / 3 over 4 / 0 over
Placed cells                     58,208       58,573
Utilization                      51.1%        51.2%
Power                            49.6 mW      49.6 mW
================================ ============ ============

Timing figures touch the SRAMs' typical-only view and are estimates for paths through them.
