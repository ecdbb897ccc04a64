Two-mode repair, placement repair and port buffers
==================================================

Run B2 met func timing at sign-off but missed hold in shift mode by 134 ps at SS, because the flow repaired
hold with the functional constraints only, and a separate shift repair (F) broke func setup. B2 also
missed placed slack before the tree (-128.7 ps), left two inputs without a port buffer, and its RTL read
unknown control outputs after reset. The runs below, all on RTL b8bb58f (the reset fix) unless named,
decided the changes that went into the flow. The tools' own lines are in
``tools/excerpts/two_mode_repair.txt``.

Placement repair (G, then every run)
------------------------------------

Trial G ran the router's setup repair on B2's legal placement (RTL d0cc741) before the tree: the placed
design went from -128.7 ps to +39.6 ps (TNS 0) at SS in the CI placement check, in 65 s. The repair
drives some scan links through a pair of inverters, which the scan check did not follow, so the check
now follows inverter pairs and refuses a link behind an odd number of them (its bad case adds a lone
inverter to chain 3). ``flow/place_repair.tcl`` repairs setup only, on the legal placement, and its
result becomes ``3_place.odb``. On RTL b8bb58f the placed design goes from -166.0 ps to +45.2 ps (TNS
0), its 16 chains keep 1,826 flops each, and the equivalence proof finds the placed netlist equal to
the RTL.

The scan clock beside the functional clocks (H, I1, I2, I3)
-----------------------------------------------------------

From the clock tree on, ``constraints/flow.sdc`` adds shift mode's scan clock beside the functional
clocks, so that one repair sees func setup and shift hold at once.

=====  ======================================  ==================  ============================================
run    scan clock in the flow                  stage reached       outcome
=====  ======================================  ==================  ============================================
H      on scan_clk, and behind the cfg mux     GDS                 sign-off (slack, electrical): shift hold at
                                                                   FF -10.6 ps on two paths from the divider,
                                                                   which shift clocks from core_clk
I1     also on core_clk, as in shift.sdc       route, stopped      cfg_clk took the scan clock as its master:
                                                                   core-to-cfg setup -727 ps
I2     as I1, with cfg_clk's master named      clock tree,         the core tree got a second, earlier scan
                                               stopped             clock arrival through the mux's core_clk
                                                                   leg: hold -137 ps left on host inputs
I3     a copy on core_clk that stops at the    GDS                 handed to sign-off
       core mux, so it reaches the divider
=====  ======================================  ==================  ============================================

In H the tree's repair started from -163.7 ps of hold (``u_tx_fifo/u_sent_sync/stage1_q[1]``, the
Gray pointer crossing in shift) and ended at +10.0 ps with 7,733 hold buffers, at +22.0 ps of setup.
Sign-off's slack and electrical checks on H passed everything but the two divider paths; shift output
hold and the port buffers, open on B2, passed.

I3's tree repair started from -163.9 ps of hold and ended at +10.0 ps with 7,830 hold buffers and
+21.0 ps of setup; global route added 2,185 hold buffers. The router's extraction read +12.0 ps of
setup and +1.9 ps of hold before the ECO stage, and +12.0 and +2.7 ps after it, with 0 router
violations. Global route ended with 66 edges over their adjusted capacity, all with free tracks.

Macro clock pins and port buffers (H, I3)
-----------------------------------------

Four FIFO macro clock pins on ``net_clk`` lie 48 to 82 um from the nearest ``net_clk`` register. Each
now gets a BUFx12 of its own, fed from the net above that register's leaf buffer. The project's clock
report on H, with its own extraction, read the ``net_clk`` port registers within 13.2 ps of their mean
at SS (B2: 32.4 ps).

The ECO stage inserts a BUFx4 after every input that drives anything but one buffer: 129 inputs in H
and 138 in I3, whose buffers the flow's repair had taken out or never placed (``scan_clk``, ``scan_en``
and ``scan_mode`` among them).

The ECO stage was also seen to run again by itself when a sign-off run wrote newer parasitics, since
the Makefile listed them as its inputs; that run ended with three inputs unbuffered after its repair and
stopped, as the stage's own check requires. The Makefile no longer lists them, and the database handed
to sign-off is the one that I3's own ECO stage wrote.
