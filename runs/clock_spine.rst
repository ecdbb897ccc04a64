Clock spine (runs K1 to K6)
===========================

Run J1 met every sign-off check but one project target: ``core_clk`` reached
its latest register 378.8 ps after the corner pin at SS, against 350. The
path from the pin ran through a port buffer, the scan mux and a root buffer,
all at the southwest corner, then a fan-out-one repeater, and only then the
first branch at the centre of the core, 207 um away. The project's clock
report now gives the insertion by segment, and on J1's sign-off parasitics
that trunk took about 150 ps against the plan's 100 ps, while the part below
it (four branch levels and a leaf) kept to its 250 ps.

Trials
------

K1 kept the tree builder's own tree and let its leaves drive up to 64 sinks
at a 55 ps slew, so that fewer, larger clusters would need fewer levels
above them. The builder then estimated 370.3 to 385.1 ps, against 364.2 to
375.6 ps for J1, because the slower leaves cost more than the level they
saved. It was stopped after the tree.

K2 moved the scan mux of ``core_clk``, the mux of ``cfg_clk`` and the divider
to the centroid of the ``core_clk`` registers just before the tree, put one
BUFx24 beside the pin to drive them over a single wire on M6 and M7 (0.16 um
wide, 0.08 um spacing), and had the tree builder build only below the three
muxes. Its root at the centre drives three branches. Routed and read with
sign-off's parasitics, ``core_clk`` met its target, but ``cfg_clk`` reached
443.4 ps (limit 420), because the divider's own loop (an inverter, two
buffers and an AND gate back to its input) had stayed at the corner, so the
``cfg_clk`` mux input crossed the core and back. K2 also failed sign-off's
removal check in shift mode at the net reset synchronizer (below).

K2b moved the divider's loop with it. K3 added a BUFx12 at the ``scan_clk``
pin, since that net now runs to the centre as well, and its slew at the
``cfg_clk`` mux reached 297 ps at SS against the library's 320 ps on K2. K4
put six buffers ahead of the net reset synchronizer. Its sign-off run
stopped power, ir and gatesim in the netlist flattening, since a buffer and a
net there shared a name, and was abandoned. K5 named those nets apart, but
its project hold report read -48.4 ps in shift at SS on the first stage's
RESETN: the script had taken both stages' SETN pins, and the first stage's
SETN is tied high, so one of the pins it moved was a tied one, the netlist
no longer matched the RTL there, and the first stage's reset pin kept no
delay. That run was stopped too. K6 delays exactly
the first stage's RESETN and the second stage's SETN, stops the flow if the
reset net reaches any other pin set. Its ECO stage stopped once, because
the hold repair left two ``net_rx_conn`` ports driving more than their port
buffer, and the ECO now gives such a port its buffer again before routing.
K6 (flow of f64a939) is the layout of release 1.0.

On K4 the project's clock report, on the router's own extraction, read
``core_clk`` at 316.4 to 332.8 ps, ``cfg_clk`` at 389.2 to 396.3 ps and
``net_clk`` at 249.2 to 277.4 ps at SS, with skew 16.4, 7.1 and 28.2 ps and
port spread 8.9, 1.2 and 23.1 ps.

Insertion at SS
---------------

Project clock report, sign-off's SS parasitics, without OCV derates (ps):

=========================  =============  =============
segment                    J1             K2
=========================  =============  =============
pin to first branch        148            112.1
first branch to sink       231            226.5
``core_clk`` insertion     349.7 - 378.8  323.1 - 338.6
``core_clk`` skew          29.1           15.5
``core_clk`` port spread   12.3           8.1
``cfg_clk`` insertion      368.3 - 376.4  436.3 - 443.4
``net_clk`` insertion      240.1 - 268.1  249.6 - 277.4
=========================  =============  =============

J1's segments come from a timing report of its latest register with the
constraints' derates taken off by the ratio of the derated to the nominal
insertion. K2's cells on the path to its latest sink (a macro clock pin)::

  core_clk_spine_buf          BUFx24_ASAP7_75t_L   in    6.1  out   35.1
  u_clocks/u_core_mux/u_cell  AO22x2_ASAP7_75t_L   in   70.9  out  111.8
  clkbuf_0__030446_           BUFx24_ASAP7_75t_L   in  112.1  out  146.1
  clkbuf_2_0_0__030446_       BUFx16f_ASAP7_75t_L  in  157.7  out  189.8
  clkbuf_3_1_0__030446_       BUFx16f_ASAP7_75t_L  in  197.6  out  235.2
  clkbuf_6_12__f__030446_     BUFx16f_ASAP7_75t_L  in  243.3  out  282.0
  macro_clock_buf_8           BUFx12_ASAP7_75t_L   in  291.0  out  335.9

The spine's wire takes 35.8 ps and its mux 40.9 ps, since the edge at the
mux is slow after 250 um. A repeater would cost about 30 ps of its own and
save less than half of the wire's delay.

Removal of the net reset in shift
---------------------------------

Sign-off's ``--only parasitics,slack,clocks,electrical`` on K2 passed every
item but three: removal in shift mode at SS, TT and FF, from ``net_rst_n`` to
``u_clocks/u_net_reset/u_stage2/SETN``, -58.7, -44.9 and -40.2 ps. In shift,
``scan_clk`` reaches the ``net_clk`` tree and the ``core_clk`` tree through
muxes at about the same time, and both trees are about 194 ps deep below
their muxes. The reset pin's delays count from the scan clock's mean arrival,
so the synchronizer is clocked at that mean, and the 51 ps removal time, the
uncertainty and the derates are not covered by the input buffer alone. On J1
the ``core_clk`` tree below its mux was 120 ps deeper than the ``net_clk``
tree, which put the mean late enough. The flow never saw this check, since
its constraints keep the reset pins out of the shift budgets. K6 puts six
BUFx2 ahead of the two reset pins, about 110 ps at SS and 60 ps at FF. The
reset pin has a 940 ps bound in ``func``.

What was not checked
--------------------

K1, K2b and K3 were not read by sign-off. K2's sign-off run covered
parasitics, slack, clocks and electrical only, and those of K4 and K5 were
stopped after their first checks. K6's figures are in the release record.
