======================================================================
route-19: the function repairs routed, tree without the trunk rule
======================================================================

The tree step ``cts-6`` (RTL of ``2aa744b``, route-18's placement, the tree of ``b1ea9e1``
with no double-spacing rule on the trunk and branch nets) taken through global route,
detailed route, the routed ECO, fill and GDS with the flow of ``2c6e605`` (the same flow
files as ``b1ea9e1``), eight threads, ``build/r27``. Sign-off (``build/signoff/r27_full``,
with ``--record``) and ``make reports`` ran in a worktree at ``2c6e605``.

Global route
============

The global route stage took 12,995 s (3 h 37 min) and 4.9 GB: pin access 381 s, the global
route 571 s with eleven overflow iterations in one round and no overflow at the end, the
repairs after it the rest (11,541 s).

::

    [INFO GRT-0096] Final congestion report:
    Total          7761888       2026227           26.10%             0 /  0 /  0
    core_clk: 1368 leaf nets, earliest 256.0 ps, median 280.0 ps, latest 312.9 ps, target 301.6 ps
    Before repair: 217 slew and 0 capacitance violations
    [INFO RSZ-0037] Found 2699 long wires.
    [INFO RSZ-0038] Inserted 3787 buffers in 2732 nets.
    After repair: 0 slew and 0 capacitance violations
    Before setup repair: WNS -83.8 ps, 413 endpoints
    [INFO RSZ-0051] Resized 1170 instances: 0 up, 0 up match, 0 down, 1170 VT
    [INFO RSZ-0040] Inserted 61 buffers.
    [INFO RSZ-0051] Resized 174 instances: 55 up, 0 up match, 0 down, 119 VT
    After setup repair: WNS 50.0 ps, 0 endpoints
    Hold repair: 129 endpoints fail hold, 2820 under the 15 ps margin, bound 2.00% of 147162 instances
    Hold repair: added 2944 cells, 0 endpoints still fail hold
    Route repeaters: 7 inserted

The slew repair took about 80 minutes, most of it cutting long wires at 80 um (2,699 long
wires against 217 slew violations), and left setup at -83.8 ps on 413 endpoints (route-18:
-65.3 ps on 342 with the trunk rule). The swaps to faster threshold voltages alone took it
to -2.0 ps, and the full repair met the 50 ps margin with 61 buffers and 55 larger cells.
The hold repair spent its 2% bound (2,944 cells in about 80 minutes) with every failing
endpoint mended and the worst at +9.9 ps; the rest of its time went to endpoints that were
already positive but under the 15 ps margin. The repeater step put seven repeaters at the
middle of routed bank read data detours (worst input before it 293.4 ps at
``_140699_/B1``).

Detailed routing started from this global route at 22:57 with the 32 GB swap file on as a
guard.
