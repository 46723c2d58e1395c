repro-2: the router repeated alone, and two clean builds of release 1.2 compared
================================================================================

Release-2's ``make signoff`` failed the rebuilt check because its views differed from views
committed from another build: the detailed router and, once, the clock tree stage had not
repeated between clean builds on 8 threads (runs/repro-1.rst). This record tests the router
alone, and then compares two clean builds of the same scripts stage by stage.

The router alone
----------------

``scripts/route_repeat.tcl`` reads release-2's routed database of release 1.0, removes the
fillers, takes every signal net's wire off and keeps the guides, runs the detailed router's first
two iterations (``-droute_end_iter 1``) on 8 threads, and writes the violation count and every
net's wire length and via count. Three runs, one after another or beside other work:

==== ================================================ ============== =========== ============
Run  Address-space randomisation                      Violations     Wall time   Peak memory
==== ================================================ ============== =========== ============
S1   off (``setarch -R``)                             15,713; 1,913  28 min 51 s 21.0 GB
S2   off (``setarch -R``)                             15,713; 1,913  27 min 25 s 21.6 GB
P1   on                                               15,713; 1,913  27 min 22 s 21.3 GB
==== ================================================ ============== =========== ============

The three outputs are equal byte for byte, every net's wire included. So the router repeats on a
database read from a file, with and without randomised addresses; the parting that repro-1 found
in the routing stage did not show here. That stage runs the router in the session that has just
run pin access, global routing and two rounds of repair and legalisation, and the state those
leave behind is not what this test reads. A second run with randomisation on (P2) was planned
and not run, since P1 already equalled S1.

The measure taken
-----------------

Every OpenROAD run of the flow and of the ECO now runs with address-space randomisation off
(``setarch $(uname -m) -R``, in the Makefile's ``OPENROAD`` and in eco/trunk_eco.sh), so that an
order that a tool takes from memory addresses repeats from run to run. The test above does not
show that this was the cause; the builds below show whether the whole flow repeats with it. A
stage's content hash now includes its command line, so that such a change reruns the stage.

Repeats with randomisation off
------------------------------

A second clean build did not fit in the session, so stages were repeated one by one against
build B1, the first clean build of the ECO's second form (a fresh clone of commit 87747d6 with an
empty build folder, runs/eco1.rst t24 to t27), each from that build's own input checkpoint, on 8
threads:

============== ========================================================= =======================
Stage          Repeat                                                     Result
============== ========================================================= =======================
synthesis to   CI's clean clone of commit c654e9d (``make ci``, which      ``synth.v``, and
placement      builds through placement)                                  ``place.odb`` byte for
                                                                          byte, equal
clock tree     ``flow/cts.tcl`` in a scratch folder from B1's             ``cts.odb`` byte for
               ``place.odb``                                              byte, equal (DPL-0020:
                                                                          18,433 mirrored in
                                                                          both)
routing        not repeated: the stage takes 21 GB, and the ECO's check   n/a
               of the whole layout beside it 28 GB
ECO passes     the ECO stage's passes 1 to 3 at commit 4e96e0b against     blockage counts, marker
1 to 3         the same passes at 87747d6 (their scripts equal), in the    counts and marker
               same folder from the same release 1.0                       lists equal, line for
                                                                          line, in the stage logs
============== ========================================================= =======================

The clock tree stage is the one that parted between release-2's build and build A in repro-1,
by one mirrored flop.
