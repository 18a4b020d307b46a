Mutants
=======

``signoff run signoff/l1d_prefetch.toml --only mutants`` on the bench of commit d460a1c caught 30 of the 30 mutants drawn over all modules (26 needed) and 18 of the 20 drawn in control logic (14 needed), in about four minutes. The first run, on an earlier bench, left four more survivors (numbers 1, 17, 100 and 101), which new cases now catch: the duplicate compare of every queue entry in both lanes, two producers of one set trained by both lanes of one group, answers that name staged or ready entries under back-pressure, and lane 1 training reads in every cycle of the reset sweep, one bank at a time.

On the bench of commit d460a1c two survivors were left::

    note: survivor 106 (control): rtl/pair_table.sv:542: u_pair_table.gen_lane[1].write_load stuck at 1
    note: survivor 108 (control): rtl/prefetch_regs.sv:308: u_prefetch_regs.u_request_sync.stage[1] inverted in 'echo_toggle <= 1'b0;', in the logic of u_prefetch_regs.echo_toggle

Commit 70a0ca9 added the settling step of the counter read (design review D1), which changed the draw. Its CI run passed the bars again and left two survivors::

    note: survivor 6 (all): rtl/prefetch_regs.sv:171: '~request_toggle' stuck at 1 in 'if (echo_fabric == request_toggle) begin', in the logic of u_prefetch_regs.request_toggle_next
    note: survivor 106 (control): rtl/pair_table.sv:542: u_pair_table.gen_lane[1].write_load stuck at 1

- 106 is the load enable of lane 1's write-stage registers, which are read only when their valid flags are set, and those load in the same cycle. Reading the RTL, it changes no output; the proof did not finish, so it stays a survivor.
- 6 sits in the settling step, which no bench run reaches. The bench now reads counters in the first cycle after fabric resets of 8 cycles (with the core still echoing, and with a read cut off 0 to 4 cycles in) and after core resets of 8 cycles that cut off a read at offsets 0 to 7. None of them reaches the step: with a private print in a copy of the RTL, it was reached only with fabric resets of 4 cycles or fewer or core resets of 5 or fewer, and always with the request bit at 0, where mutant 6 changes nothing. A fabric reset of 3 cycles fails on the RTL before the settling step was added (COUNTER3 read as 829, COUNTER0's count, against 414). That reset breaks the interface's rule of 8 cycles, so it is not a bench case, and 6 stays a survivor. 108 was of the same kind.

Mutant run of commit f01412d's bench (the three new cases in): 29 of 30 caught over all modules, 19 of 20 in control logic with one proved equivalent; survivors 6 and 106 as above.

Frozen RTL
----------

Commit 4d883eb, the frozen RTL, changed ``prefetch_buffer`` and moved the control draw by one. The write-load mutant of ``pair_table`` is now number 105, and 106 is now a key pointer bit of the producer window, which the bench catches. We ran ``signoff run signoff/l1d_prefetch.toml --only mutants --out build/signoff/mutants`` on the RTL of 4d883eb with the bench of 36c4710 (the IDLE and BUSY check in)::

    PASS  mutants      2 of 2 items passed, 178 s
            note: survivor 6 (all): rtl/prefetch_regs.sv:171: '~request_toggle' stuck at 1 in 'if (echo_fabric == request_toggle) begin', in the logic of u_prefetch_regs.request_toggle_next
            note: control: set aside by rule, without proof, and redrawn: 105, 111. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

That is 29 of 30 caught over all modules (96.7%, 85% needed) and 20 of 20 in control logic, with mutant 92 proved equivalent and 105 and 111 set aside. Neither 6 nor 105 can be reached by an input within the interface rules, so neither has a new test.

Mutant 105
~~~~~~~~~~

``write_load`` of lane 1 only enables the clock gate of lane 1's write-stage registers (bank and set, base set, plan, tag, hash and offset). Every reader of these registers is qualified:

- the SRAM write data and address, and the bank request, by ``write_valid[1]``;
- the forwarded set (``source[1]``), by ``merge_valid[1]`` of the cycle before, which is ``write_valid[1]`` now;
- the last-write copy, by its own clock gate on ``write_valid[1]``;
- lane 0's merged set and write enables, by ``write_together``.

``write_valid[1]`` and ``write_together`` are the registered ``merge_valid[1]`` and ``merge_valid[0] & merge_together``, which are both terms of ``write_load``. Whenever the registers are read they were loaded at the edge before, with or without the mutant, so the mutant adds only loads that nothing reads. No input reaches it. The check sets it aside by its rule for unused reads, which is not a proof.

Mutant 6
~~~~~~~~

Mutant 6 changes the request bit only when the settling step ends with the bit at 1. The step is entered when a counter read starts with the echo unequal to the request bit. Without a reset, every handshake ends with the two equal and neither moves before the next read, so only a reset can leave a stale echo. Both resets clear the request bit (the core reset through the core-in-reset flag). The worst-case times below count from the fall of the reset input, with p = 1.176 ns and T = 2.5 ns:

====== ============================================ ==================================== ====================== ===========================
reset  stale echo gone from the fabric side by      first counter read can start after   shortest legal reset   reaches a read only below
====== ============================================ ==================================== ====================== ===========================
core   3p + 3T = 11.03 ns (echo cleared at the      D + T, at least 11.91 ns             8p = 9.41 ns           3p + 2T = 8.53 ns
       third core edge, then three fabric flops)
fabric 6T + 3p = 18.53 ns (request cleared at the   D + T, at least 22.5 ns              8T = 20 ns             5T + 3p = 16.03 ns
       third fabric edge, then six flops)
====== ============================================ ==================================== ====================== ===========================

A legal core reset also cannot leave a false echo. The synchronized request holds the cleared bit 3T + 2p = 9.85 ns after the fall at the latest, and the echo register first reloads it at the third core edge after the rise, at least D + 2p = 11.76 ns after the fall.

We checked this in simulation on private copies of the RTL and bench. The copies print whenever a counter read starts on a stale echo, and a sweep test runs back-to-back counter reads across 200 resets of one length, with 2 to 24 cycles of lead before each reset and fabric resets cutting a read 0 to 6 cycles in.

============================ ======== ======== ======== ======== ======== ========
reset length (own cycles)    core 8   core 6   core 5   core 4   fabric 5 fabric 3
============================ ======== ======== ======== ======== ======== ========
stale starts, RTL before D1  0        0        179      464      0        536
read errors, RTL before D1   0        0        144      428      0        492
settling ends with bit 1, D1 0        0        26       58       0        0
read errors, mutant 6        0        0        4        16       0        0
============================ ======== ======== ======== ======== ======== ========

Core resets of 7 cycles and fabric resets of 6 to 8 gave no stale start either, and fabric resets of 4 gave 87 with no wrong value. With the fix, no run gave a read error. The settling step ends with the request bit at 1 only after core resets of 5 cycles or fewer. There the synchronized request still holds the bit of the read that the reset cut off when the echo register leaves reset, so the core echoes it once more. A third print in the copy counted 26 such false echoes after 5-cycle core resets, one for each stale start, and none after resets of 6 or 8 cycles. Mutant 6 is caught by such resets and by none of the legal length, so it stays a survivor.

The margin of the core reset is 0.88 ns at these periods. With a fabric period above 2.94 ns, an 8-cycle core reset would reach the step, and the settling step would then be what keeps the read correct.

The whole bench target (``make bench``) on 36c4710 passed design, bench (all twelve runs), coverage (98.98% of lines, 98.03% of branches) and goals. Its lock check fails, because the locked copy of the limits file holds a die area goal that the project's copy does not have, so the target exits with SIGNOFF FAIL.

Input register copies
~~~~~~~~~~~~~~~~~~~~~

Commit c6ec82e copied the buffer's demand and invalidation input registers for each group of eight tags. ``signoff run signoff/l1d_prefetch.toml --only mutants`` on it passed in 146 s with survivor 6 as before, and the write-load mutant of ``pair_table`` moved to number 106 and was set aside by rule, as 105 was. The faults that the design review put into single copies by hand were each caught by three to seven bench tests.
