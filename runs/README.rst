Runs
====

Each row is one run of the flow on the whole block. Slack is the flow's own figure: setup at the slow
corner, hold the worse of the slow and fast corners, from the parasitics of the last stage that was
timed (placement estimates after the tree, extraction after routing). Overflow counts global-route edges
over their adjusted capacity, all with free tracks, since the router stops on real overflow. DRC is the
detailed router's count at its end. Area is standard-cell area without taps and fill, hold buffers
included.

=====  =========================  ==========  ========  ========  =========  ========  =====  ==========  ======================
run    RTL                        stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
=====  =========================  ==========  ========  ========  =========  ========  =====  ==========  ======================
A1     37ac9e7 and edits (07:08)  clock tree  -3.3      -17.9     -402       \         \      \           `cts_divider.rst`_
A2     37ac9e7 and edits (07:08)  GDS         +22.4     0         +12.6      61        0      24,191      `cts_divider.rst`_
B1     472ec54 and edits (08:09)  route       \         \         \          30        230    \           `macro_pin_edges.rst`_
B2     d0cc741                    GDS         +25.8     0         +8.5       30        0      23,751      `macro_pin_edges.rst`_
C      d0cc741                    route       +13.9     0         +10.1      44        0      \           `tree_balance.rst`_
D      d0cc741                    clock tree  \         \         \          \         \      \           `tree_balance.rst`_
E      d0cc741                    clock tree  \         \         \          \         \      \           `tree_balance.rst`_
F      d0cc741                    clock tree  -259.5    \         +7.6       \         \      \           `signoff_b2.rst`_
G      d0cc741                    placement   +39.6     0         \          \         \      \           `two_mode_repair.rst`_
H      b8bb58f                    GDS         +20.6     0         +2.5       46        0      23,700      `two_mode_repair.rst`_
I1     b8bb58f                    route       -727.4    \         \          \         \      \           `two_mode_repair.rst`_
I2     b8bb58f                    clock tree  \         \         -136.9     \         \      \           `two_mode_repair.rst`_
I3     b8bb58f                    GDS         +12.0     0         +2.7       66        0      23,711      `two_mode_repair.rst`_
J1     b8bb58f                    GDS         +9.5      0         +3.3       79        0      23,366      `grid_and_clock_pins.rst`_
J2     b8bb58f                    clock tree  \         \         \          \         \      \           `signoff_j1.rst`_
K1     b8bb58f                    clock tree  \         \         \          \         \      \           `clock_spine.rst`_
K2     b8bb58f                    GDS         +3.8      0         +2.2       70        0      \           `clock_spine.rst`_
K2b    b8bb58f                    GDS         +3.5      0         +1.7       63        0      \           `clock_spine.rst`_
K3     b8bb58f                    GDS         +1.7      0         +8.8       58        0      \           `clock_spine.rst`_
K4     b8bb58f                    GDS         +15.4     0         +8.3       75        0      \           `clock_spine.rst`_
K5     b8bb58f                    GDS         +15.4     0         +8.3       75        0      \           `clock_spine.rst`_
K6     b8bb58f                    GDS         +5.8      0         +8.8       56        0      23,218      `release_1.0.rst`_
E1     K6 and ECO 1 (3662208)     GDS         +5.8      0         +8.8       \         0      \           `eco1.rst`_
E2     K6 and ECO 1 (2a2727e)     GDS         +5.8      0         +8.8       \         0      23,257      `eco1.rst`_
L1     53df94c                    GDS         +5.6      0         +0.4       52        0      \           `release_1.2.rst`_
L2     80d8e06                    GDS         +14.0     0         +7.6       172       0      \           `release_1.2.rst`_
L3     1b1fc51                    GDS         +13.9     0         +8.4       42        0      \           `release_1.2.rst`_
T1     1b1fc51, SLVT clock paths  GDS         -0.5      -0.5      +7.8       97        0      \           `release_1.2.rst`_
L4     1b1fc51                    GDS         -0.5      -0.5      +7.8       97        0      28,738      `release_1.2.rst`_
T2     1b1fc51, clock gates       clock tree  +3.2      0         +2.9       \         \      \           `release_1.2.rst`_
L5     d34ecce                    GDS         +8.1      0         +5.6       79        0      23,452      `release_1.2.rst`_
L6     d4a5e62                    GDS         +3.0      0         +7.6       73        0      25,244      `release_1.2.rst`_
L7     eb94007                    GDS         +28.3     0         +4.2       156       0      25,273      `release_1.3.rst`_
L8     bc1b54c                    GDS         +14.1     0         +8.6       32        0      25,148      `release_1.3.1.rst`_
L9     bc1b54c, flow f677c65      GDS         +25.7     0         +7.3       45        0      24,924      `release_1.3.1.rst`_
=====  =========================  ==========  ========  ========  =========  ========  =====  ==========  ======================

B2 was the first database handed to sign-off (`signoff_b2.rst`_), and I3 (flow of 64dd4a1) the
second (`signoff_i3.rst`_). J1 (flow of abc0121) was the third (`signoff_j1.rst`_). K6 (flow of f64a939) is
the layout of release 1.0 (`release_1.0.rst`_); its area is the hold report's, after the ECO. E1 and E2 are
ECO 1 on K6's final database, by a script and an incremental route with no global route of their own
(`eco1.rst`_); E2 is the layout of release 1.1 (`release_1.1.rst`_), and its area is the hold report's. L1 is the
repaired RTL of release 1.2 without its store of held words, L2 adds the store, and L3 the
completion-mark repair that L2's sign-off run led to. T1 is L3's RTL with the clock paths in SLVT, a
trial; L4 is the same change on the main line (flow of dcf19d2), which repeats T1's figures; its area is
the hold report's. T2 is the same RTL synthesized with clock gates,
taken to the clock tree stage and stopped (`release_1.2.rst`_). L5 is the RTL without the store
(d34ecce) with L4's flow. L6 is the RTL that holds partial host words between the runs of connections
in turn (d4a5e62) with the same flow, in an outline sized for its netlist, and is the layout of release 1.2
(`release_1.2.rst`_, sign-off excerpt in ``signoff_l6.txt``); the areas of L5 and L6 are the hold report's. L7 is the
RTL of release 1.3 (eb94007) with the same flow and is the layout of release 1.3 (`release_1.3.rst`_, sign-off excerpt in
``signoff_l7.txt``); its area is the hold report's and its overflow the global router's last count. L8 is the
RTL of release 1.3.1 (bc1b54c) with that flow, whose project clock report missed the ``net_clk`` port register
limit, and L9 the same RTL with the clock tree change of f677c65, the layout of release 1.3.1 (`release_1.3.1.rst`_,
sign-off excerpt in ``signoff_l9.txt``); their areas are the hold report's. The records of J1 and K6
give the worst setup path at SS and hold path at FF of each mode (``scripts/signoff_paths.py``) and
the ``core_clk`` insertion by segment. Those of B2 and I3 don't, since their sign-off reports were not
kept. G is a placement alone, with the setup repair before the tree;
its slack is the CI placement check's. The area of H and I3 is before the ECO stage's port buffers; that of J1 is after them, from the
project's hold report.

.. _cts_divider.rst: cts_divider.rst
.. _macro_pin_edges.rst: macro_pin_edges.rst
.. _tree_balance.rst: tree_balance.rst
.. _signoff_b2.rst: signoff_b2.rst
.. _two_mode_repair.rst: two_mode_repair.rst
.. _signoff_i3.rst: signoff_i3.rst
.. _grid_and_clock_pins.rst: grid_and_clock_pins.rst
.. _signoff_j1.rst: signoff_j1.rst
.. _clock_spine.rst: clock_spine.rst
.. _release_1.0.rst: release_1.0.rst
.. _eco1.rst: eco1.rst
.. _release_1.1.rst: release_1.1.rst
.. _release_1.2.rst: release_1.2.rst
.. _release_1.3.rst: release_1.3.rst
.. _release_1.3.1.rst: release_1.3.1.rst
