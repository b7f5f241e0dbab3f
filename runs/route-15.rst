==============================================================
route-15: the current RTL at global route, slew repaired twice
==============================================================

The RTL of ``48b249e`` (the header error bit) from synthesis (place-17) through the tree
with its own flow, and global route with the flow of ``a77ba92``, which repeats the slew
repair after the hold repair. Eight threads, ``build/r22``.

::

    Took 451 seconds: global_route ... -resistance_aware
    Slew repair, before: 370 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 1716 buffers in 1361 nets.
    Before setup repair: WNS -25.7 ps, 125 endpoints
    After setup repair: WNS 23.4 ps, 0 endpoints
    Hold repair: 53 endpoints fail hold, 3899 under the 15 ps margin, bound 2.00% of 141882 instances
    Hold repair: added 2838 cells, 0 endpoints still fail hold
    Second slew repair, before: 4 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 280 buffers in 279 nets.
    Second slew repair, after: 0 slew and 0 capacitance violations
    tns max 0.00
    worst slack min 6.53
    _137173_/B2                           320.00  454.83 -134.83 (VIOLATED)

The second repair cleared its four pins on its own estimate, but once its 280 buffers were
legalised and their nets routed, four multiplexer inputs of one net read 454.8 ps. That
net's driver, ``wire34192``, a BUFx6f that the second repair placed at (153.7, 68.9) um,
reaches four AO22 loads near (85.6, 50.2) um, about 87 um away. The repair judges new nets
on the placement estimate, and the global router then takes them through the congested
area above the south banks. The change made the worst slew worse than route-14's (321 ps
at the same point of the step), so it is taken out again; ``a77ba92`` stays in the history
with this record.

Setup reached +23.4 ps of the 30 ps margin, against +30.2 ps in route-14, which lost 36 ps
in detailed routing. The current RTL may therefore miss setup by a few picoseconds once
routed, before the ECO's threshold voltage swaps.

Next: the read data multiplexer nets need a repair that holds after routing, for example
a layer range above M3 for the bank read data nets and the cut's buffers, or buffers
placed at the loads' centroid. route-15 was not routed.
