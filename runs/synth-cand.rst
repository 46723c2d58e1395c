synth-cand: choosing the number of candidate filters
====================================================

The requirements plan four candidate filters and accept two to four once trial synthesis gives the
size, with about 49,000 cells as the target. We synthesized the full design at each value with the
project's synthesis script (``flow/synth.tcl``, SS libraries, 952 ps), changing only the top's
``CAND_FILTERS``. The counts are from ``synth_stat.txt``, buffers and ties included.

=============== ========= =================
CAND_FILTERS    Cells     Area with SRAMs
=============== ========= =================
4               57,018    14,068 um2
3               53,257    13,606 um2
2               49,669    13,161 um2
=============== ========= =================

A candidate lane costs about 3,700 cells with its buffers, most of it in the coefficient shift
multiplexers and the squaring, and
4,200 to 4,800 of the cells are ABC buffers that the floorplan stage removes. Two candidates come
nearest to 49,000, so the design uses ``CAND_FILTERS = 2``. Throughput does not depend on it, and a
record then has 20 words. The four-candidate netlist had placed within 0.34 ps of the period, so
timing did not decide the choice.
