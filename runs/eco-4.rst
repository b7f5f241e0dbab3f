==========================================
eco-4: the full routed ECO on route-13
==========================================

The routed database of route-13 (RTL of ``96b097d``) copied to ``build/r20e`` and given the
routed ECO of ``8aa07ea`` with ``ECO_SWAPS_ONLY=0`` and ``ECO_REROUTE_ALL=1``, eight
threads. The flow's setting stays swaps only, which route-13 itself used.

::

    Before the ECO: 48 tiles checked, 1 shorts, signal nets: net18055
    Routed: setup WNS -26.3 ps, TNS -244.6 ps, 19 endpoints; hold WNS -11.3 ps, 18 endpoints; 8 slew, 0 capacitance violations
    After threshold voltage swaps: setup WNS -10.4 ps, TNS -41.7 ps, 5 endpoints; hold WNS -11.3 ps, 18 endpoints; 8 slew, 0 capacitance violations
    After slew and capacitance repair: setup WNS -10.4 ps, TNS -41.7 ps, 5 endpoints; hold WNS -11.3 ps, 18 endpoints; 8 slew, 0 capacitance violations
    After setup repair: setup WNS 5.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS -11.3 ps, 18 endpoints; 8 slew, 0 capacitance violations
    [INFO RSZ-0046] Found 74 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 57 hold buffers.
    ECO: 80 threshold voltage swaps, 13 cells resized, 68 cells added, 207 nets changed

On its own estimate the repair met setup by 5.3 ps and placed 57 hold buffers, as eco-3 did
on route-11. The slew repair left the eight slew pins as they were. The full reroute of
138,915 nets was started and then stopped in its first iteration, because the router's 44
GB could not be shared with route-14's detailed route, which had the stronger case (setup
met at global route with the flow's own settings). ``5_2_eco_unrouted.odb`` is kept.

Not checked: the routed result of this ECO, so none of its figures has been measured on an
extracted layout.
