===========================================
eco-5: the full routed ECO on route-20
===========================================

The routed database of route-20 (RTL of ``bdb6c15``) copied to ``build/r28e`` and given the
routed ECO with ``ECO_SWAPS_ONLY=0`` and ``ECO_REROUTE_ALL=1`` on the make command line,
eight threads, then fill, GDS and sign-off (``build/signoff/r28e_full``, from a branch of
``5aab568`` whose ``signoff/pending`` has no hold row). The aim was to mend route-20's three
hold misses at FF with new cells, which the flow's swaps-only ECO cannot place.

Repair and route
================

The swaps found no driver to slow, and the hold repair placed 8 buffers in 16 nets. The
detailed route of every signal net from its guides converged to no violations in its fifth
iteration, and the router's checker found no short.

::

    Routed: setup WNS 18.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -1.9 ps, 3 endpoints; 0 slew, 0 capacitance violations
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO: 0 threshold voltage swaps, 0 cells resized, 8 cells added, 16 nets changed
    ECO detailed routing: 144285 nets to route, 0 nets keep their wires
    [INFO DRT-0199]   Number of violations = 54452.
    [INFO DRT-0199]   Number of violations = 0.
    After ECO routing: 48 tiles checked, 0 shorts, signal nets:
    After ECO: setup WNS 13.8 ps, TNS 0.0 ps, 0 endpoints; hold WNS 4.9 ps, 0 endpoints; 0 slew, 0 capacitance violations

Sign-off
========

Timing closes: slack passes 36 of 36 items, with setup +13.8 ps at SS and hold +4.4 ps at
FF in both modes, and electrical, power, IR drop, gate-level simulation, bench, coverage
and mutants pass. DRC and LVS fail on the GDS:

::

    PASS  slack        36 of 36 items passed
    FAIL  drc          2 of 8 items passed
        fail gds/wires: 28 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 64.305 um, ...
        fail rule/M2.S.6: 694 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 3739 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
        fail rule/V1.M2.EN.2: 38988 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed (the same 28 shapes)

The final DEF of this run holds 389,426 routed segments against route-20's 3,380,820,
with 8 more components and nets, although its extraction and timing match a fully routed
block. So the routed wires reach the database that the timer reads but not the DEF and
GDS that fill and the merge write. The cause was not traced. The ECO router takes the same
options as the flow's detailed route on this platform.

.. image:: ../doc/images/tern_dss_eco5.png

Outcome
=======

The flow keeps ``ECO_SWAPS_ONLY = 1``. A flow setting of the full ECO was committed and
reverted (``ab5ce6b``, ``221e9f1``) once the deck's result was read. route-20 stays the
layout of record for ``bdb6c15``, with its three hold misses.
