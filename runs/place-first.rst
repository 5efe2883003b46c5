First placement
===============

Run 3 placed the first 16-lane netlist. Two faults showed in the slack report.

The crossing bounds were gone. The log of the floorplan stage reads::

    [WARNING STA-3294] set_max_delay -from {instance u_controller.u_update_engine.u_capture.done$_DFFE_PN0P_} ... is dropped

The scan swap destroys and recreates every register, and the timer drops the
exceptions that named one, so the ring crossings were timed as ordinary
paths (-4.57 ns). The constraints find their objects by query, so the swap
script now reads them again.

The drive limiter compared, clipped and counted in one cycle straight from
the MAC array's result chain: 8.43 ns from ``chain_value`` to ``clip_count``
and 8.23 ns to the drive registers. The limiter now compares in a pipeline
stage of its own. The ring bridge's held address fed the engine's decode
inside the crossing bound (-1.93 ns); the engine now keeps a core copy of each
ring access, taken one cycle after the request.

The transmit outputs read about -5 ns with ideal clocks, because the data
passes an output pad into 10 pF and the forwarded clock, still ideal, does
not. They are judged only after the tree.
