====================================
Hydraulic model engine: verification
====================================

.. sectnum::

The engine is verified at its ports by one self-checking testbench,
``hydraulic_engine_tb``, written from the documents Hydraulic model engine:
ports and registers and Hydraulic model engine: arithmetic. It instantiates the
top once as ``dut``, drives every input and checks every output on every clock
cycle. Expected frame outputs, final pressures and status bits come from case
files written by the reference model. The bench never looks inside the design,
overrides no parameter, uses no DPI and writes no file.

Testbench
=========

Clocks and resets
-----------------

clk runs at the period given by ``+period_ns`` (12.5 ns in every run) and pclk
at 20 ns. The two are asynchronous, and the seed of the run chooses the phase
of pclk. Both resets fall 1 ns after the start and are released at random
times at least 160 ns later, in random order. Later reset pulses last at least
the minimum low time of 160 ns (interface document, section Resets), and
exactly 160 ns in run reset_both. scan_en and scan_in are held at 0, and
test_mode is held at 0 except for one reset pulse in run reset_core. clk is
stopped once, around that pulse.

Inputs are driven on the falling edge of their clock and outputs are sampled
on the rising edge, so the bench behaves the same on RTL and on netlists
without delays.

APB master
----------

The master starts the setup phase of an access in the cycle after the previous
access completed, so a case loads without idle cycles. pprot is random in every
access, and paddr, pwdata and pstrb carry random values while psel is low. A
read drives pstrb to 0. When presetn falls, the master ends the access in
flight and drops any access not yet started, as a master in reset would. An
access without pready after 200 pclk cycles fails the run.

Every finished access is checked by one routine against the rules of the
interface document, section APB interface. The routine knows whether rst_n was
low during the access, whether RUN is set, and whether the engine has been seen
idle, and from these it expects the access to be performed or refused. A
refused read must return 0. A performed write updates a model of every
parameter register, table word, memory word (with its byte strobes, and with
an AREA write going to both copies) and of the STATUS sticky bits. A performed
read is compared with that model, and reserved bits must read 0.

West driver
-----------

The driver offers frames of the case in order. It holds crank_valid high until
each transfer, or inserts random gaps and withdraws an offer now and then.
While crank_valid is low the payload is random, so a payload taken outside a
transfer shows up as a wrong frame. The random-frame mode offers random
payloads whose results are not compared.

Case files
----------

A case file holds the register writes of a network, the frames with their
expected outputs, and the expected state after the last frame. Each line is one
32-bit word in hexadecimal, and ``//`` starts a comment. The words are listed
below.

=============== =================================================================
Words           Content
=============== =================================================================
0               0x4341_5345
1               W, number of register writes
2               F, number of frames
3               Expected STATUS bits [12:8] after the last frame, in place
4 to 3 + 2W     W pairs of address and data, written with pstrb 0xF while idle
10 per frame    Payload {crank_injector, crank_metering, crank_angle}, then
                combustion_rate_0 to 3, combustion_rail_pressure,
                {combustion_lift_1, combustion_lift_0},
                {combustion_lift_3, combustion_lift_2},
                {sensor_pressure, combustion_event} in bits [23:0], and 0
Last 10         Expected PRESSURE_0 to PRESSURE_9, read once the engine is idle
=============== =================================================================

Every new RUN reloads the pressures from P_INIT and puts the needles, valves
and cam at rest, so the frames of a case match from its first frame after any
RUN, whatever ran before, as long as the configuration is unchanged.

A case run can go on with further case files, given as ``+case2``,
``+case3`` and so on. Each is read, loaded and run after the previous case
has passed its final checks, and is checked in the same way. A later case
writes every parameter register again, but the memory words that it does not
write keep the previous case's contents. This is harmless because every case
writes each memory word that the reference model reads for it, which the
model test test_case_reads_only_words_it_writes holds for every case file.
The case buffer is cleared before each file is read.

Checks in every run
===================

The checks below apply wherever the condition arises, in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Frame values
     - Each combustion_valid pulse carries the next accepted frame. Its eleven
       output fields equal the case record, field by field.
   * - Frame latency
     - combustion_valid comes exactly 83 cycles after the transfer of its
       frame, the latency given in Hydraulic model engine: frame schedule,
       section Frame schedule.
   * - Valid pulse
     - combustion_valid is never high in two consecutive cycles, and never
       without an accepted frame.
   * - Held outputs
     - No east or south output changes in a cycle without combustion_valid.
       All are 0 at the end of every rst_n pulse.
   * - Frame rate
     - With crank_valid high, a transfer is taken at most 80 cycles after the
       previous one or after RUN was set. The longest interval between
       transfers with crank_valid high throughout is FIGURE frame_cycles.
   * - Sub-step length
     - LOOP_CYCLES never reads above 40, never falls within one RUN, is 0
       before the first frame and not 0 after one. Its largest value is
       FIGURE substep_cycles.
   * - crank_ready
     - Low while rst_n is low and while RUN is clear. No transfer after the
       write that clears RUN has completed. In run apb_tables it must fall at
       the clk edge of the write that clears RUN, as given below.
   * - FRAME_COUNT
     - Between the number of frames output when the read started and the
       number accepted when it ended. Equal to the frames run once idle.
   * - STATUS
     - IDLE and BUSY never together. IDLE never while RUN is set. Exactly one
       of them while RUN is clear. IDLE only once every accepted frame has
       its outputs. Sticky bits stable while idle and cleared only by writing
       ones.
   * - Refusals
     - Every access is performed or refused as the interface document,
       sections APB interface and Resets, requires, with the parameter and
       table model unchanged by a refused write.
   * - Reset edges
     - An access pending when rst_n falls may end with or without pslverr,
       unless it is refused anyway. A memory write that ends normally has
       taken effect, and one that ends with pslverr may have. An access that
       starts while rst_n is low must end with pslverr unless rst_n rises
       less than 130 ns after its setup phase is driven, which is six pclk
       cycles after the edge that samples it. Such an access may instead be
       held, and then ends after the release and is performed. A word that
       may hold either value reads the same at every later read until it is
       written again.
   * - Final state
     - After the last frame of a case, PRESSURE_0 to 9 and the sticky bits of
       STATUS equal the case.
   * - Progress
     - An access hangs after 200 pclk cycles, a wait for frames after 400
       cycles a frame, and the run after 1 ms plus 4 us a case frame.

Runs
====

The twelve runs are listed below with what each drives and checks beyond the
checks above. Each runs as ``+test=NAME +case=tests/cases/CASE.hex +seed=N``,
and run pump_stroke adds ``+case2=tests/cases/cam_wrap_fast.hex`` and
``+case3=tests/cases/cam_wrap_slow.hex``. A run ends with the line BENCH
PASS, or prints BENCH FAIL with the reason and stops with $fatal. A failure
within a case names its case file.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Case
     - Drives and checks
   * - workload
     - workload
     - Loads the case with every memory word, offers frame 0 before RUN is
       set, then holds crank_valid high through all frames while random
       APB traffic reads the open registers and tries refused accesses.
       Clears RUN during the last frame, then checks the final state and
       clears the sticky bits. Prints both figures.
   * - apb_tables
     - workload
     - Reset values of every register. Six frames, then RUN cleared with
       frames still offered. RUN without frames, with every register class and
       memory window refused, and ID, CONTROL, STATUS, FRAME_COUNT and
       LOOP_CYCLES accessible. Four frames from P_INIT again. STATUS.FLOOR
       set by a pressure floor at full scale and cleared by W1C. Every
       parameter and table word written with random data, full and random
       strobes, and read back. With crank_valid low, the writes that set and
       clear RUN are set up a whole number of common periods of clk and pclk
       apart (100 ns), so both reach the clk domain after the same number of
       cycles. crank_ready rises two cycles after the edge that sets RUN and
       falls at the edge that clears it (Hydraulic model engine: frame
       schedule, section Frame schedule), so its fall must follow the setup of
       the clearing write by exactly two clk cycles less than its rise follows
       the setup of the setting write. In each memory window the first and last word,
       every power-of-two address and four random words, with full and random
       strobes. AREA written and read through both copies and AREA_1 alone.
       Unmapped, misaligned and read-only accesses refused without effect.
       rst_n alone while idle (accesses refused, parameters cleared, memory
       words kept), then presetn alone (parameters kept).
   * - reset_core
     - workload
     - rst_n alone in the access phase of a write of RUN, with frames
       running. The write may end with or without pslverr, and the run
       prints which. A read during the reset is refused. rst_n rises just
       after a pclk edge and a write starts in the next pclk cycle, and must
       be performed. CONTROL reads 0, parameters 0, and no transfer is taken
       for 200 cycles with garbage frames offered.
       The registers are reloaded without the memories and the whole case
       runs again from frame 0. Then garbage frames under RUN, clk stopped
       low in the cycle after a transfer, test_mode raised and rst_n pulsed
       for 160 ns with no clk edge. The reset is asynchronous and test_mode
       bypasses its synchronizer, so after clk restarts no combustion_valid
       may come for 166 cycles, the outputs must be 0 and the registers
       cleared.
   * - reset_apb
     - workload
     - presetn alone in the access phase of a read, with frames running. The
       frames keep matching through the reset. A read of ID in the first pclk
       cycle after release returns the ID, and the rest of the case runs to
       its final state.
   * - reset_both
     - workload
     - Random frames and random APB traffic, then both resets for 160 ns at a
       random time, and an access in the first cycle after release. Then both
       resets again, presetn released 1 ns after a pclk edge and rst_n 300 ns
       later, with a read of ID started at once. The pclk domain runs from the
       third pclk edge after the release (two-stage synchronizer), the first
       edge that samples the read, and the read must end with pslverr six pclk
       cycles after that edge, 180 ns after the edge before the release. Then a
       sweep of writes of SENSOR_OFFSET and of one CAM word, with every
       reset pulse 160 ns long. For both resets, presetn alone and rst_n
       alone in that order, the reset falls in each pclk cycle and each clk
       cycle from the setup phase to one cycle past pready, and a write in
       the first pclk cycle after release must be performed. Then rst_n
       alone rises in each pclk cycle and each clk cycle of the 160 ns after
       the setup phase of a write that started while it was low. After each
       write the target is read, read again 4 to 16 pclk cycles later and
       once more after one or two frames, and must not change, so a late
       replay of the write fails the run. Each write prints its outcome and
       the run ends with a line that counts them. Sixteen frames of the case
       from its start close the run.
   * - backpressure
     - workload
     - As workload, with random gaps of up to 150 cycles between frames and
       offers withdrawn for up to 30 cycles.
   * - contacts, saturation, grid_edges, stiff, pump_stroke, orifice_modes
     - same name
     - As workload, on the named case. saturation expects every sticky bit
       set, and clamps DV at its positive limit. grid_edges has an odd
       density exponent (KR = 5) on control 0. pump_stroke then runs
       cam_wrap_fast and cam_wrap_slow in the same way, CAM_RATIO 1.5 and
       0.5 across the wrap of the crank angle.

A run is named by its plusargs. ``+frames=N`` limits each case of a case run
to its first N frames, and ``+max_failures=N`` lets a run go on past N minus
one failures for diagnosis (Verilator also needs
``+verilator+error+limit+N``).

Results
=======

Runs were made with Verilator 5.046 (``--binary --timing``, and in the
sign-off bench check) and with the simulator of tools/, on the RTL of commit
7bee7ce with the working tree of rtl/ as it stood when the runs were made
(twelve files changed since that commit). The times below are those of the
sign-off bench check and of the simulator, its compile included.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Run
     - Verilator
     - Simulator
     - Result
   * - workload
     - 1.06 s
     - 0.90 s
     - Pass
   * - apb_tables
     - 0.69 s
     - 0.48 s
     - Pass
   * - reset_core
     - 0.91 s
     - 0.97 s
     - Pass
   * - reset_apb
     - 0.94 s
     - 0.83 s
     - Pass
   * - reset_both
     - 0.84 s
     - 0.67 s
     - Pass
   * - backpressure
     - 1.02 s
     - 0.60 s
     - Pass
   * - contacts
     - 0.15 s
     - 0.21 s
     - Pass
   * - saturation
     - 0.04 s
     - 0.07 s
     - Pass
   * - grid_edges
     - 0.06 s
     - 0.23 s
     - Pass
   * - stiff
     - 0.03 s
     - 0.11 s
     - Pass
   * - pump_stroke
     - 0.66 s
     - 0.88 s
     - Pass
   * - orifice_modes
     - 0.07 s
     - 0.13 s
     - Pass

The sign-off bench check took 17 s with its build, and the twelve runs about
6.5 s of it. Every run also passed with seeds 101 to 110 in Verilator.

The checks added for the mutants (section Mutants) were run once more in the
sign-off bench check, in Verilator alone: all twelve runs passed, the check
took 18 s with its build, and the runs 7.0 s: workload 1.00 s, apb_tables
0.64 s, reset_core 1.11 s, reset_apb 1.15 s, reset_both 0.96 s, backpressure
1.08 s, contacts 0.10 s, saturation 0.05 s, grid_edges 0.07 s, stiff 0.05 s,
pump_stroke 0.79 s and orifice_modes 0.05 s. The simulator column and the
seeds 101 to 110 were not repeated. Run reset_both now starts its sweep later, so its outcome
counts differ from the table below, which is from the earlier bench.

With the cam wrap cases in run pump_stroke, make bench was run in Verilator
alone on the present RTL, and all twelve runs pass. The runs together took
10.2 s on a machine busier than the one of the table above, and run
pump_stroke 1.8 s of it, about 0.4 s more than without its two further
cases. The simulator column and the seeds 101 to 110 were not repeated.

The figures below were printed by run workload, and every other run printed
the same values.

========================== ======= ==========
Figure                     Value   Limit
========================== ======= ==========
frame_cycles               78      80
substep_cycles             38      40
Frame latency (checked)    83      83
========================== ======= ==========

Reset sweep outcomes
--------------------

Run reset_both (seed 5) printed the counts below, 218 writes in each
simulator. A memory word is the CAM word, and a register is SENSOR_OFFSET.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Outcome
     - Verilator
     - Simulator
   * - rst_n alone: not taken, pslverr, old value
     - 14
     - 14
   * - rst_n alone: taken, completed, new value
     - 9
     - 7
   * - rst_n alone: taken, pslverr, new value
     - 2
     - 4
   * - rst_n alone: started in reset, pslverr, old value
     - 13
     - 14
   * - rst_n alone: started in reset, held, new value
     - 12
     - 11
   * - rst_n alone: started in reset, pslverr, register cleared
     - 13
     - 13
   * - rst_n alone: pslverr, register cleared
     - 18
     - 18
   * - rst_n alone: completed, register cleared
     - 7
     - 8
   * - rst_n alone: completed before the reset, new value
     - 5
     - 5
   * - rst_n alone: completed before the reset, register cleared
     - 5
     - 4
   * - both resets: aborted, old value
     - 15
     - 15
   * - both resets: aborted, new value
     - 10
     - 10
   * - both resets: aborted, register cleared
     - 26
     - 26
   * - both resets: completed before the reset, new value
     - 5
     - 5
   * - both resets: completed before the reset, register cleared
     - 4
     - 4
   * - presetn alone: aborted, old value
     - 15
     - 16
   * - presetn alone: aborted, new value
     - 36
     - 34
   * - presetn alone: completed before the reset, new value
     - 9
     - 10

The first five rows are the outcomes that the interface document, section
Resets, allows a memory write near an edge of an rst_n pulse. Each was
reached in both simulators, and in Verilator with every seed from 101 to 110.
The design
held a write that started in reset only when rst_n rose at most 54 ns after
its setup phase (40.7 ns in Verilator and 47.1 ns in the simulator for seed
5), and no word changed after its reset in any run. The write of RUN in run
reset_core ended with pslverr with every seed tried.

Open failures
-------------

No run fails. From random start states of the design's registers (the
simulator's two-state random start, starts 1 to 10, run workload) five of ten
starts failed on the RTL of commit 4b7a1eb: the engine took one frame and
never raised crank_ready again, and in two of them the east outputs kept
their power-up values after rst_n. The cause was the clock gates, which stayed
closed while the reset net started low, so the gated registers never saw a
clock edge with their reset low. Since commit e17fe24 every gate is open while
its domain is in reset, and all ten starts pass the whole workload run at
commit 726f698.

Probes of the bench
===================

Each check was seen to fail on a bad input. A wrapper around the top, kept
outside the repository, changed one port behaviour at a time, and with no
change the runs passed. The results are listed below.

====================================================== ==================== ===========================================
Change at the ports                                    Run                  Failure reported
====================================================== ==================== ===========================================
FRAME_COUNT read plus 1                                apb_tables           FRAME_COUNT out of range
LOOP_CYCLES reads 41                                   contacts             sub-step above 40 cycles
STATUS without IDLE and BUSY                           contacts             neither IDLE nor BUSY with RUN clear
Unmapped address 0x0014 answered without pslverr       apb_tables           performed, pslverr expected
crank_ready held low 90 cycles after frame 9           contacts             no transfer 80 cycles after the previous
combustion_valid two cycles long                       contacts             combustion_valid high for two cycles
sensor_pressure moves between frames                   contacts             output changed without combustion_valid
PRESSURE_1 read changed                                contacts             PRESSURE_1 differs after the last frame
Refused read returns 1                                 apb_tables           refused read returned data
pready never rises for SENSOR_GAIN                     apb_tables           APB access hung
STATUS write data lost                                 saturation           sticky bits not cleared
combustion_rate_0 of frame 7 plus 1                    contacts             frame 7 differs, field named
CONTROL read inverted                                  apb_tables           CONTROL reads wrong RUN
CAM word 1 read changed                                apb_tables           memory word differs
ID changed                                             contacts             ID reads wrong
crank_ready high during rst_n                          reset_core           crank_ready not low while rst_n is low
Case file missing                                      contacts             missing or without its magic word
Expected sticky bits changed in the case               saturation           sticky bits differ
====================================================== ==================== ===========================================

The checks of further cases were seen to fail on the bad plusargs and files
below, with the built bench and no change to the design.

============================================================= ==================================================
Bad input                                                     Failure reported
============================================================= ==================================================
``+case3`` without ``+case2`` (run stiff)                     +case3 given without +case2
``+case2`` on run apb_tables                                  run apb_tables takes no further case
Case file cut within its first frame, as ``+case2``            frame 0 of the file differs, fields named
============================================================= ==================================================

The reset rules were probed with one wrong expectation at a time in a copy
of the bench, kept outside the repository and built once. Run reset_both
(seed 5) failed with each, and passed with the copy unchanged. The results
are listed below.

================================================================= ==================================================================
Wrong expectation                                                 Failure reported
================================================================= ==================================================================
A completed write that rst_n interrupts leaves the old word       CAM word reads the new value (rst_n 133.7 ns after setup)
A refused write that rst_n interrupts leaves the old word         CAM word reads the new value (rst_n 118.4 ns after setup)
A write started in reset is held only if rst_n rises within 30 ns write performed, pslverr expected (rst_n rose 36.8 ns after setup)
The word changes while frames run after the reset                 CAM word differs after the frames (both resets, pclk cycle 0)
================================================================= ==================================================================

Mutants
=======

The sign-off mutant check (seed of the draw unchanged, four jobs, 364 s) was
run on the bench and cases described above. It caught 26 of the 30 mutants
of the draw over all modules (26 needed), with two more replaced as
equivalent, and 17 of the 20 in control logic (14 needed). The mutants that
the additions of this bench catch are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Mutant
     - Run
     - Why it now fails
   * - transfer_taken of the sequencer never reset
     - reset_core
     - The test-mode reset with clk stopped leaves a frame start pending,
       and a frame comes out without a transfer
   * - Positive DV clamp of the pump stuck off
     - saturation
     - DV wraps to -2^23 on the fall of the cam, PRESSURE_1 differs
   * - Density exponent bit 0 stuck at 0
     - grid_edges
     - KR = 5 on control 0 becomes 4, frame 3 differs
   * - First stage of the pclk reset synchronizer never reset
     - reset_both
     - The pclk domain leaves reset one edge early, and the refused read
       ends at 160 ns instead of 180 ns
   * - Write enable inverted in the RUN clear of crank_ready (control)
     - apb_tables
     - crank_ready falls one clk cycle after the edge that clears RUN

The survivors below were analysed from the RTL. None of them changes a port
in functional operation, so no test at the ports can catch them.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Survivor
     - Reason
   * - volume_pipe of the property unit never reset
     - A volume tag, read only together with its valid bit, which is reset
   * - reset_clocks stuck at 1
     - Every clock gate stays open. The windows only save power, and each
       unit works the same with its clock always running
   * - eligible[16] stuck at 1 in the node A address of pipe 0
     - Only the address changes, and only when no orifice of pipe 0 issues
       (or orifice 16 itself issues), so the pressure read is discarded
   * - pp_low[7] stuck at 0 in H of pipe 0
     - The low 11 bits of the product are those of pp_low, so clearing a set
       bit 7 never borrows into bits 24 and up, which alone form H
   * - position_valid stuck at 1 for the stop flags (control)
     - The flags are recomputed from unchanged inputs until the commit that
       takes them, and every needle is processed again before the next one
   * - frame_cycle_next[0] inverted (control)
     - Only the pump clock window, which then stays open for the whole frame
   * - pipe_timer reload 19 instead of 17 (control)
     - Only the clock window of a pipe, two cycles longer

Limits of the bench
===================

The points below are not checked, or are checked loosely, with the reason.

- scan_out is not checked, because it carries the scan chains in a netlist.
- A W1C write and a new saturation in the same cycle cannot be timed from the
  ports, so that ordering rule is not checked.
- BUSY is checked only against IDLE, because its exact cycles are not
  visible through the APB crossing.
- A memory write that presetn ends may leave the old or the new word, and
  with both resets the bench accepts either for memory words. Parameter
  registers must read 0 after any reset that includes rst_n.
- The interface document allows a held access only when it starts less than
  about 110 ns before rst_n rises. The bench holds the design to the exact
  rule of six pclk cycles, which allows up to 130 ns from the setup phase it
  drives. In no run did the design hold an access that started more than
  54 ns before the release.
- A refused write that rst_n interrupted and that took effect before the
  first read after the reset cannot be told from one that the clk domain had
  taken. A replay after that read fails the run, and a write that started in
  reset and was refused must leave the old word at every read.
- A read pending when rst_n falls that ends without pslverr is compared only
  for ID and memory words, because the reset has cleared the registers the
  bench would compare it with. No run makes such a read.
- The sticky bits are compared only after the last frame of a case and in
  the FLOOR test, because the cases give no expected value per frame.
- Verilator has no unknown values, so the check that a case file holds its
  expected pressures never fires there. A file cut short is caught instead by
  the frame or pressure compare, against the cleared words.
- A further case relies on the model's memory reads matching the design's. A
  design that departs from the model may read words that the case does not
  write, and its failure then depends on the previous case's words.
- The bench runs from the start state of the simulator. The random-start
  results above were made by the simulator's own option, not by the bench.
- A PRESSURE read while the engine is not idle must be refused, and a
  DP_LAMINAR written as 0 must read back as 1. Neither is driven by a run yet.
- The crank_ready edge check of run apb_tables compares two writes of CONTROL
  that start at the same phase of pclk to clk, so it holds the edge at which
  RUN is cleared, not the latency of the APB crossing, which the interface
  document does not fix.
