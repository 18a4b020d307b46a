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
