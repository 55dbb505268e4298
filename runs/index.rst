Runs
====

Each row is a run of the flow that decided something; its record is named in
the first column. Slacks are at SS in ``func`` after detailed placement, with
ideal clocks. Overflow is that of the last global placement. No run was
routed, so none has a DRC count. A dash marks a figure that the run did not
keep.

==========================  ===============  ==========  ==========  =========  ========  ==========  ===========
run                         stage reached    WNS         TNS         hold       overflow  DRC count   area (um2)
==========================  ===============  ==========  ==========  =========  ========  ==========  ===========
``stub_grid``               grid             --          --          --         --        not routed  --
``stub_early``              early sign-off   -185.8 ps   -185.8 ps   30.1 ps    --        not routed  36,069
``ctu_port_buffers``        place            13.6 ps     0           29.8 ps    --        not routed  --
(after)                     place            18.3 ps     0           29.7 ps    --        not routed  --
``ctu_collar_bypass``       early sign-off   48.6 ps     0           32.6 ps    --        not routed  --
``ctu_reset_mux``           place            36.8 ps     0           29.8 ps    0.099     not routed  37,308
``ctu_place``               early sign-off   39.8 ps     0           33.2 ps    0.099     not routed  37,303
``synthesis``               synthesis        --          --          --         --        not routed  --
==========================  ===============  ==========  ==========  =========  ========  ==========  ===========

The first two runs used a stand-in top with the real ports and macros and
about 51,000 cells of made-up logic, while the RTL was written. Its worst path
ran from ``out_ready`` to ``in_ready`` through logic that the real top does
not have.
