==================================
Hydraulic model engine: own checks
==================================

.. sectnum::

The sign-off command judges function, timing, layout and the decks. A few
targets of the specification lie outside it: scan shift through every chain,
known outputs after reset in a four-state simulation, and the clock targets
of the specification, section Clocks, resets and modes (insertion delay, skew,
the trunk rule and the clock-net transition), the timing exceptions and the
hand-off views. The project's own checks below measure them. Each runs
from the project's root as a make target, prints one line a result with PASS
or FAIL, and exits with 1 on any failure. A missing input, an unread result or
a time-out is a failure. The simulator and layout command lines stand in
tools/checks.mk.

The block is placed flat, as one level. Flat timing across a hierarchy does
not apply, and no check is written for it.

The checks are listed below.

=============== ======================================= =====================================
Target          Measures                                Files
=============== ======================================= =====================================
scan-shift      A pattern through each of the eight     scripts/scan_shift.py,
                chains, at scan_out and in every         tests/scan/scan_shift_tb.sv
                flip-flop
four-state      Every output known and 0 after both     tests/four_state/four_state_tb.sv
                resets, from an all-X start
clock-check     Insertion delay, skew and transition at scripts/clock_check.tcl
                the slow corner, trunk rule of the
                clock nets
exceptions      No functional register path of one      scripts/exception_endpoints.tcl
                clock under a timing exception
views           Abstract, stand-alone SDC, timing       flow/views.mk, scripts/abstract_check.py,
                models and pin order of the hand-off    scripts/sdc_check.tcl,
                views                                   scripts/pin_order_check.py
=============== ======================================= =====================================

The exception check and its counts are described in the document Hydraulic
model engine: constraints, section Timing exceptions, and the view checks in
the document Hydraulic model engine: integration notes.

Scan shift
==========

Method
------

The testbench runs the netlist with stitched chains in the shift mode:
scan_en and test_mode at 1, rst_n and presetn high, and both clocks at 50 ns,
pclk 10 ns behind clk. Every other input is held at 0. Chains 0 to 6 shift on
clk and chain 7 on pclk. scripts/scan_shift.py reads the chain list written by
the scan stitching stage, checks it against the netlist (eight chains, each on
its clock, every scan flip-flop of the netlist in exactly one chain, no other
name) and writes a table of lengths and hierarchical references to each
flip-flop's Q for the testbench.

Each chain is fed a random bit on every falling edge of its clock, for twice
the longest chain plus 16 edges. After rising edge n, position p of a chain
(counted from scan_in) must hold the bit driven before edge n - p, so
scan_out of a chain of length L must show the bit driven L edges earlier. The
testbench checks two things:

- scan_out of every chain, after each edge from the L-th on. At least one
  chain length of bits passes through each chain, and a chain one flip-flop
  longer or shorter than its list gives mismatches.
- the Q of every listed flip-flop against its position in the list, in 16
  consecutive edges once every chain is full. A swapped pair, a wrong chain
  or a flip-flop that does not shift is found with a probability of at least
  1 - 2^-16 for each flip-flop.

The simulation runs in four states from an unknown start, with the kit's cell
models (functional view, no specify blocks) and the SRAM models of the kit.
Flip-flops take 1 ns from clock to Q and every other cell none, so the
zero-delay clock tree and clock gates settle before any Q changes.

Running
-------

``make scan-shift`` checks the placed netlist (build/pd/6_detail_place.v) with
build/pd/scan_chains.txt. ``SCAN_NETLIST`` names another netlist, the routed
one once the flow writes it, and ``SCAN_CHAINS`` another list. The log lies
in build/checks/scan.

Results
-------

The result on the placed netlist of the current flow (chains of 1,818 and
1,819 flip-flops on clk and 99 on pclk, run ``make scan-shift``) is given
below. Each chain shifted 3,654 edges. The run took 3 s.

====== ====== ======= ============== ======= ============== =======
Chain  Clock  Length  scan_out bits  Errors  Flip-flop      Errors
                                             states
====== ====== ======= ============== ======= ============== =======
0      clk    1,818   1,837          0       29,088         0
1      clk    1,818   1,837          0       29,088         0
2      clk    1,819   1,836          0       29,104         0
3      clk    1,818   1,837          0       29,088         0
4      clk    1,819   1,836          0       29,104         0
5      clk    1,818   1,837          0       29,088         0
6      clk    1,819   1,836          0       29,104         0
7      pclk   99      3,556          0       1,584          0
====== ====== ======= ============== ======= ============== =======

Failing inputs
--------------

tests/scan/run_bad_input.sh runs the check on two bad inputs made from the
current list and netlist, and passes only when both fail. Its results are
given below (run on the same placed netlist, 8 s in all).

=============== ================================================ =====================================
Input           Change                                           Result
=============== ================================================ =====================================
swapped_list    Positions 100 and 101 of chain 3 exchanged in    FAIL, 24 flip-flop state mismatches
                the list, netlist unchanged                      at positions 100 and 101 of chain 3
cut_chain       SCD of position 200 of chain 5 joined to         FAIL, scan_out of chain 5 wrong from
                scan_in[6] in a copy of the netlist              edge 1,818 on, and the states behind
                                                                 position 200
=============== ================================================ =====================================

Four-state outputs after reset
==============================

Method
------

The testbench starts the netlist with every net and register unknown, the
SRAM contents too. Both clocks run from the start (clk 12.5 ns, pclk 20 ns,
3 ns behind). rst_n and presetn are unknown for 5 ns, then low together for
160 ns, the minimum length of the document Hydraulic model engine: ports and
registers, section Resets, and are then released together. scan_en,
test_mode, crank_valid, psel and penable are held at 0. The payload and
address inputs (crank_angle, crank_injector, crank_metering, pwrite, paddr,
pwdata, pstrb, pprot and scan_in) stay unknown throughout, since nothing they
carry may reach an output while no transfer is offered.

From the last clk cycle of the reset until 500 ns after its release, every
output is sampled on each falling edge of clk and of pclk. Every output must
be known and 0, as the same document gives for the state after reset. This
covers the control outputs (crank_ready, combustion_valid, pready, pslverr)
and every data output (combustion_rate_0 to 3, combustion_rail_pressure,
combustion_lift_0 to 3, combustion_event, sensor_pressure, prdata). scan_out
is printed but not judged: in a netlist with chains it is the last flip-flop
of each chain, which need not have a reset.

The kit's cell models are used as for the scan shift, whose primitives give
the kit's own treatment of unknown values.

Running
-------

``make four-state`` runs the synthesized netlist (target four-state-synth)
and the placed netlist (four-state-placed). ``make four-state-netlist
FOUR_STATE_NETLIST=FILE`` runs any other, such as the routed netlist. The logs
lie in build/checks/four_state.

Results
-------

The results on the current netlists are given below.

================================= ========= ======== ========= =====
Netlist                           Samples   Unknown  Not zero  Time
================================= ========= ======== ========= =====
Synthesized (build/synth)         67        0        0         1 s
Placed (build/pd, 6_detail_place) 67        0        0         1 s
================================= ========= ======== ========= =====

Failing input
-------------

tests/four_state/run_bad_input.sh copies the synthesized netlist and ties the
reset pin of the RUN bit of CONTROL (register u_config_tables.run) high. RUN
then starts unknown, and since no APB write sets it, crank_ready, which RUN
gates, stays unknown after the reset. The run fails with crank_ready unknown
from 200 ns on, 35 ns after the release, and the script passes only on that
failure (2 s).

What the check leaves out
-------------------------

The check runs both resets together from an all-X start. Each reset alone,
resets in mid-traffic and random start states are runs of the testbench
described in the document Hydraulic model engine: verification. Unknown
values inside the design that reach no output are not reported.

Clock insertion delay, skew, transition and trunk rule
======================================================

Method
------

scripts/clock_check.tcl reads the technology, cell and SRAM LEFs, the slow
Liberty (ss_100C_1v60) with the SRAMs' typical views, a DEF with a built tree,
and the functional SDC, which sources the grade's derates. The clocks are
propagated, with the port delays taken from the tree's mean arrival.

The clock networks are traced from each clock port through buffers,
inverters and the clock pins of clock gates. A net that reaches a register or
SRAM clock pin is a leaf net. Every other clock net lies above the leaf
buffers and is a trunk net. An antenna diode on a clock net is protection
and no sink. Every flip-flop clock pin and every SRAM clock pin (clk0 and
clk1 of the seven macros, fourteen in all) must be reached from a clock port.

Parasitics are read from a SPEF where one is named, extracted from the wires
with the kit's maximum rules and its via resistances where every clock net is
routed, and otherwise
estimated from placement with clock wires on met3 and met4. The log names the
source.

The items judged are given below.

=================== ================================================================
Item                Rule
=================== ================================================================
Clock sinks         Every flip-flop and SRAM clock pin reached from a clock port
Insertion delay     Latest arrival of the rising clock edge at a sink, late
                    derates applied, at most 3.5 ns, for each clock
Skew                Latest minus earliest of those arrivals, at most 0.6 ns, for
                    each clock
Clock transition    Largest transition on any pin of the clock networks, at
                    most 0.5 ns, the SDC's -clock_path limit, which OpenSTA
                    applies nowhere
Trunk rule assigned Every trunk net carries a non-default rule whose width and
                    spacing on met3 and met4 are at least the grade's (0.60 um)
Trunk wiring        Every trunk net is routed, its wires lie on met3 and met4,
                    and every met3 and met4 wire carries the rule's width
=================== ================================================================

Skew is the spread of the late arrivals. The spread from the earliest early
arrival to the latest late one is larger by the derates of the whole path
(about 0.5 ns at 4 ns), which the grade adds to every timing check anyway.

Each trunk net must reach the pins of its buffers and gates, which lie on li1,
so a wire or via off met3 and met4, or a wire at the default width (a taper),
is allowed as pin access when both its ends lie within 1.5 um of one pin of
the net. Spacing to other wires is judged through the rule. The router keeps
it, and the sign-off DRC checks the result.

Running
-------

``make clock-check`` reads build/pd/final.def once it exists, and else the
clock tree stage's DEF (build/pd/7_cts.def). ``CLOCK_DEF`` names another DEF
and ``CLOCK_SPEF`` a SPEF. The log lies in build/checks/clock. On a DEF
without routed clock nets the trunk wiring cannot be judged, and the item
fails with every trunk net listed as not routed.

Results
-------

The results on the routed layout of run R68 (build/pd/final.def of the
clean ``make signoff``, parasitics extracted from the wires with the maximum
rules and the kit's via resistances) are given below. The run took 12 s.

==================== ============== ============== =====================================
Item                 Figure         Limit          Result
==================== ============== ============== =====================================
Clock sinks          12,842 pins    all reached    PASS, 12,828 flip-flops and 14 SRAM
                                                   clock pins
Insertion delay clk  3.280 ns       3.5 ns         PASS
Skew clk             0.538 ns       0.6 ns         PASS, 2.741 to 3.280 ns
Insertion delay pclk 0.782 ns       3.5 ns         PASS
Skew pclk            0.014 ns       0.6 ns         PASS
Clock transition     0.456 ns       0.5 ns         PASS, 0 of 19,576 pins over
Trunk rule assigned  0 of 783 nets  0 nets         PASS
                     without it
Trunk wiring         36 of 783      0 nets         FAIL, up to 30.4 um a net below the
                     nets off the                  rule's width and up to 10.5 um off
                     rule                          met3 and met4
==================== ============== ============== =====================================

On the layout of run R61, before the ECO stage gave the trunk rule's width
back, the trunk wiring read 63 of 783 nets (up to 35.1 um a net below the
rule's width); the other items read as in R68 but for 3.279 ns of clk
insertion. On the layout of run R25 the check read 3.194 ns, 0.545 ns, a transition of
0.616 ns on 52 of 19,064 pins and 14 of 528 trunk nets off the rule.
On the layout of run R10 the check read 3.386 ns, 0.549 ns, a transition of
0.634 ns on 44 pins (read after that run, when the item was added) and 38 of
1,149 trunk nets off the rule. On the layout of run R09, extracted with
guessed via resistances, it read 3.315 ns, 0.554 ns and 42 of 1,102 trunk
nets off the rule. On the routed layout of run R07, with the tree builder's
tree, it read 5.899 ns of insertion delay and 150 of 227 trunk nets off the
rule. On a layout of the R08 flow, before the check left antenna diodes out
of the sinks, it took a diode on a clock net as the earliest sink and read
1.396 ns of skew.

Failing inputs
--------------

tests/clock/run_bad_input.sh runs the check on bad inputs made from the DEF
that ``make clock-check`` reads, or from ``CLOCK_DEF``, and passes only when
each fails as listed below.

=============== ================================================== ==========================================
Input           Change                                             Expected
=============== ================================================== ==========================================
wrong_limits    Insertion limit 0.1 ns, skew limit 0 ns and        FAIL on insertion delay and skew of both
                transition limit 0.05 ns                           clocks and on the clock transition
narrowed_wire   The trunk net with the most met3 and met4 wiring   FAIL on the rule and on the wiring, with
                that passes as built loses its rule, so its        that net's wire below the rule's width
                wires fall to the default width. On a DEF
                without routed trunk nets, the first net with
                the rule loses it.                                 FAIL on the rule, naming that net
=============== ================================================== ==========================================

On the routed layout of run R68 both cases failed as listed, and the
script passed (40 s). In the wrong_limits case all 19,576 clock pins were
over the 0.05 ns transition limit. In the narrowed_wire case the trunk
wiring count rose from 36 to 37 nets, and the skew of clk, on that net's
narrower wire, read 0.561 ns. On R61's layout the count rose from 63 to
64.
