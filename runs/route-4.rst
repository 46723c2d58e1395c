route-4: the ECO without larger clock gates
============================================

The ECO stage of route-3 without its clock gate resizing, on the same routed database, then
``make signoff``. The phase selects' earlier clock and the lockup latch's buffer stayed.

Lines from the reports::

    eco repaired: setup 6.2 ps, hold 3.0 ps, 0 slew and capacitance violations
    PASS  clocks  port_skew/func/SS/clk 0.046894 ns (at most 0.0476), mean 0.3644; 0 of 481 port registers over
    FAIL  slack   fail hold/func/FF: -0.005603 ns (at least 0), u_corr_array.g_lane[0].u_lane.accumulator_one[16]_reg/QN
                  to u_stats_queue.header_upper[38]_reg/SI; 3 of 14265 endpoints miss, by 0.006988 ns in all
    PASS  faults  7 of 7 items passed
    SIGNOFF FAIL ccalf_stats (not signed off): 28 passed; failed: slack

Every check but ``slack`` passed, the registered faults included. Setup met at every corner
(+6.2 ps at SS) and the port registers' clock arrivals came back within the limit (46.9 ps from
the mean, against 47.6 ps). Hold missed by 5.6 ps at FF on three scan inputs. The ECO had repaired
hold to +3.0 ps, but on the parasitics of the routed database before the ECO, so its own hold
buffers and rerouted nets were timed on estimates. Extracted afresh, the ECO's result read exactly
sign-off's -5.6 ps, which is why the ECO stage now runs a second round on its own result.

The own clock-slew check still found the correlation array's ICGx1 gates slow at SS (20 pins over
60 ps, worst 99.0 ps on the accumulator gate's output), and the trunk rule 31 wires below M5.

================================ ============ ============ ============
Figure                           route-2      route-3      route-4
================================ ============ ============ ============
Setup, SS, ``func``              -19.0 ps     +2.2 ps      +6.2 ps
Hold, worst (FF)                 +0.2 ps      -4.6 ps      -5.6 ps
Port skew, ``func``, SS          46.8 ps      62.0 ps      46.9 ps
Clock-pin slew at TT (signoff)   67.4 ps      41.1 ps      41.1 ps
Placed cells                     58,208       58,573       58,209
Power                            49.6 mW      49.6 mW      49.6 mW
================================ ============ ============ ============

Timing figures touch the SRAMs' typical-only view and are estimates for paths through them.
