Mutant survivors of the top
===========================

The top's mutant check draws 30 mutants over every module of the unit and 20
more in control logic, and runs the testbench (``tb/lmu_tb.sv``, twelve runs)
against each. The testbench reaches the unit through its ports alone, because
the sign-off bench check rejects any reference inside ``dut``. It therefore
cannot switch the slice rail off: while the unit is off, the slices are flushed,
held in reset and clamped, and they keep their state.

Before
------

Command: ``signoff run signoff/lmu_top.toml --only mutants --out
build/mut_top_before`` at commit 1ed02d4 (the frozen RTL of 1a3f689 and the
testbench as it stood). It took 6 min 53 s.

::

   PASS  mutants      2 of 2 items passed, 411 s
   note: survivor 27 (all): rtl/lmu_iso_clamp.sv:13: g_slice[0].u_clamp.enable_n stuck at 1 at pin B of g_slice[3].u_clamp.g_bit[603].u_and
   note: survivor 100 (control): rtl/lmu_sequencer.sv:262: the case match for 'STEP_POWER_OFF: begin' stuck at 0, in the logic of u_sequencer.slice_rst_n
   note: survivor 103 (control): rtl/lmu_sequencer.sv:159: u_distribute.rst_n inverted in 'if (!rst_n) begin', in the logic of u_sequencer.core_active

The run caught 29 of 30 mutants over all modules and 18 of 20 in control logic.
Four more were proved equivalent by the check and replaced. One of them is
mutant 7 at ``rtl/lmu_slice_miss.sv:115``, so that line left no survivor in
this run.

Survivors and their fate
------------------------

Sign-off numbers the mutants of each draw anew. The table gives the numbers of
the clean run T15 (commit 7e1704f), whose notes read::

   note: survivor 27 (all): rtl/lmu_iso_clamp.sv:13: g_slice[0].u_clamp.enable_n stuck at 1 at pin B of g_slice[3].u_clamp.g_bit[603].u_and
   note: survivor 99 (control): rtl/lmu_sequencer.sv:159: u_distribute.rst_n inverted in 'if (!rst_n) begin', in the logic of u_sequencer.core_active
   note: survivor 101 (control): rtl/lmu_sequencer.sv:262: the case match for 'STEP_POWER_OFF: begin' stuck at 0, in the logic of u_sequencer.slice_rst_n

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 44

   * - Mutant
     - Place
     - Change
     - Fate
   * - 27
     - ``lmu_iso_clamp.sv:13``
     - The clamp of bit 603 of slice 3 (``rsp_data[300]``) never closes.
     - Not visible at the ports, even with the slice outputs unknown, because
       the return mux ANDs every slice's data with its registered grant, which
       is 0 while the slices are off. With ``+open_clamp`` this one gate passes
       its unknown input while off, and the testbench still prints BENCH PASS.
       Killed in the power-cycle simulation, which now checks every clamp
       output while the slices are off, on the RTL and on the synthesized
       netlist (6,712 gates). Sign-off still counts it as a survivor.
   * - 101 (100 in M1 and T14)
     - ``lmu_sequencer.sv:262``
     - ``STEP_POWER_OFF`` no longer puts the slices into reset, so they stay out
       of reset over the next power-up.
     - Not visible at the ports while the slices keep their state, because the
       flush has already cleared every valid bit. Killed in the power-cycle
       simulation, which now loses the slice state while the rail is off
       (``+no_power_up_reset``, on the RTL and the synthesized netlists). Sign-off
       still counts it as a survivor.
   * - 99 (103 in M1 and T14)
     - ``lmu_sequencer.sv:159``
     - ``core_active`` is held low whenever ``rst_n`` is released.
     - Equivalent at the ports in function. The register side already refuses
       a command while the state reads busy and waits while a command is done,
       and ``core_active``
       differs from those only in the one core cycle between the end of a
       command and its done flag. The only port difference is that a command
       written in that cycle, after ``rst_csr_n`` abandoned the previous one,
       starts one register cycle earlier, which the specification leaves free.
       The power-cycle simulation checks that a command is never held done
       while ``core_active`` is low, which fires with ``+no_core_active``.
   * - 7
     - ``lmu_slice_miss.sv:115``
     - Bit 0 of ``pending_left`` is 0 always.
     - Proved equivalent by the check. The miss register sends a victim's lower
       half first, so the lower half is never pending when the upper half
       leaves, and during a flush ``pending_q`` is written but reloaded before
       it is read. The power-cycle simulation checks that invariant on every
       upper-half write-back (192 in its run), and ``+both_halves_pending``
       makes it fire.

Power model
-----------

``tests/power_cycle_top.sv`` wraps the testbench's ``test=power_cycle`` run.
The window opens at the power-down acknowledge, after which the regulator may
drop VDD_SW, and closes at the first register edge that presents the power-up
command, which is written once the rail is back. While it is open, every slice
output is forced unknown. The slice inputs first take full stores at random
sets, tags and data for 64 cycles with ``rst_n`` unknown, then go unknown,
apart from the pins listed under open items. At power-up in the RTL run, slice
0 held 32 and then 53 valid bits set before its reset. An unknown chip or
write enable now clears the SRAM model's words. The traffic after each power-up
must then be correct, and no top output may be unknown while the slices are off.
The four-state reset check (``make reset-xcheck``), which reads the same SRAM
model, still passes with 1,452 output checks and none unknown.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make power-cycle`` (RTL)
     - 3 windows off, 2 scrambled, 10,095 output checks while off, 0 unknown,
       POWER CYCLE PASS
     - 3 s
   * - ``make power-cycle-netlist`` (synthesized top and slice)
     - 3 windows off, 2 scrambled, 10,095 output checks while off, 0 unknown,
       6,712 clamp outputs checked each cycle while off, POWER CYCLE PASS
     - 7 s
   * - ``make power-cycle-selftest`` (RTL)
     - ``+no_isolation``, ``+open_clamp``, ``+no_power_up_reset``,
       ``+no_core_active`` and ``+both_halves_pending`` each fail as expected
     - 7 s
   * - ``make power-cycle-netlist-selftest``
     - ``+no_isolation``, ``+open_clamp`` and ``+no_power_up_reset`` each fail
       as expected
     - 16 s

With the power-up reset left out, the RTL run fails on write-backs of half-lines
that no store has written, and the netlist run on unknown ``rsp_valid`` and
``l2_req_valid`` after power-up.

After
-----

The testbench and the design JSON files are unchanged. The SRAM model, which
sign-off also reads, changed only for unknown enables, which its two-state runs
never see. The sign-off runs below were made at commit a63ef3d, and the later
commits change only the power-cycle simulation and this record, which sign-off
does not read. The simulation results above come from commit 87e3c71.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - top
     - all
     - 29 of 30 (2 equivalent)
     - 29 of 30 (2 equivalent)
   * - top
     - control
     - 18 of 20 (2 equivalent)
     - 18 of 20 (2 equivalent)
   * - slice
     - all
     - not run
     - 30 of 30 (1 equivalent)
   * - slice
     - control
     - not run
     - 20 of 20 (3 equivalent)

Commands: ``signoff run signoff/lmu_top.toml --only mutants --out
build/mut_top_after`` (9 min 1 s, beside the other three runs) and ``signoff
run signoff/lmu_slice.toml --only mutants --out build/mut_slice_after`` (3 min
18 s). The bench runs
(``--only bench --out build/bench_top`` and ``build/bench_slice``) pass all
twelve runs at both levels in 116 s and 118 s, with the recorded figures
unchanged: ``bench_bytes_per_cycle`` 64, ``bench_load_hit_cycles`` 7,
``bench_storm_start_ns`` 1078.6 and ``bench_storm_end_ns`` 1802.7. The twelve
runs take 8.1 s of simulation at the top and 9.4 s at the slice level. ``make
bench`` (four-state, 12 s) and ``make bench-verilator`` pass every run with the
same figures.

Extra bench trial
-----------------

Sign-off also takes an extra bench of the same top (``[[extra_bench]]``), which
counts for the coverage and mutant checks, though not at a release. Run M3 tried
the power-cycle wrapper as such a bench, with ``+test=power_cycle +seed=1``.
Because sign-off simulates in two states, the trial wrapper drove random values
where the four-state one drives unknowns, held ``rst_n`` released during the
random stores, chose their sets and tags from the testbench's own address pool,
and turned the assertions off while the slices were off (the two-state simulator
turns every assertion off, not one scope's). Built by hand in that simulator, it
passed, and failed as expected with ``+open_clamp`` (342 failures) and with
``+no_power_up_reset`` (write-backs of half-lines that no store has written).

Command: ``signoff run signoff/lmu_top.toml --only bench,coverage,mutants --out
build/signoff_xbench`` on commit eedad13 with the trial wrapper and entry, which
were not committed (6 min 23 s).

::

   PASS  bench        16 of 16 items passed, 375 s
   ERROR mutants      0 of 1 items passed, 383 s
           error run: the bench does not build: %Error: tests/power_cycle_top.sv:278:52: Can't find definition of 'g_slice' in dotted scope/variable: 'lmu_tb.dut.g_slice'
   PASS  coverage     3 of 3 items passed, 386 s

The mutant check builds every bench against the mutated design as a flat
netlist, in which only cell instances (clamp gates, clock gates, SRAMs) keep
their names. The slice pins and registers that the wrapper forces and reads do
not exist there, so no wrapper that models the rail can build. The entry and the
two-state changes were withdrawn, and the wrapper stays as it was.

Open items
----------

- Sign-off still counts mutants 27, 99 and 101 as survivors, the numbers of the
  clean run T15 at commit 7e1704f, whose draw put them at the same places as
  27, 103 and 100 of M1 and the release 1.0 run T14. Mutant 27 changes
  no port even with the rail modelled. Mutant 101 needs a model of the rail,
  which a testbench that stays at the ports cannot hold, and an extra bench
  cannot reach the slices in the flat mutated design (run M3). Mutant 99 has no
  port difference that the specification fixes. The power-cycle simulation that
  kills them is not part of sign-off's count.
- The simulation leaves ``clk``, ``scan_en``, the three grants, ``flush_req``
  and ``bist_start`` driven while off, because the simulator merges a slice pin
  with the top's net that drives it. Forcing those nets reaches the top's clock,
  its isolation gate, the return mux and the L2 port, and forcing ``flush_req``
  and ``bist_start`` left ``req_ready`` unknown after power-up on the
  synthesized netlist, because the sequencer's registers hold their value
  through those nets. The slices' own clock therefore keeps running while off.
- An RTL register whose enable is unknown keeps its value, so in the RTL the
  state is lost through the random stores, which stop at the first store that
  waits for a write-back grant, and not through the unknown inputs.
- A force on one clamp's enable pin reaches the enable net of every clamp, so
  ``+open_clamp`` drives the gate's output instead of holding its enable. The
  isolation audit, which traces every clamp's enable, was not rerun here.
- The invariant checks run in the power-cycle run only, on the RTL.
- The routed netlists ran the new power model in the release run C1 (``make
  power-cycle-netlist`` in its final checks: 0 unknown, 0 failures, POWER CYCLE
  PASS), and the scan shift simulation passed there on all chains. The
  netlist fault cases (``make power-cycle-netlist-selftest``) ran on the
  synthesized netlists only.
