Mutants after release 1.0
=========================

The whole sign-off of commit 5de4732 passed the mutant check with eight
survivors: 26 of 30 over all modules (one more proved equivalent) and 16 of
20 in control logic. Each survivor was planted by hand in a scratch copy of
the RTL, run on the bench with sign-off's own Verilator command line, and
judged against the specification and doc/interface.rst.

One is caught now. The BIST start request of the TAP is a pulse of one TCK
cycle, and IEEE 1149.1 lets TCK stop in Run-Test/Idle, which then holds the
request high for the whole run. The host case stops TCK after BIST_START,
waits for the run to end, and expects LINE_STATUS bit 25 low 10 us later
and BIST_STATUS 0x000A. The inverted ``start_seen`` takes the level of the
request and restarts the run one cycle after it ends::

    BENCH FAIL register 03 still 0300ff00 after 1500 us, waiting for 00000000 under mask 02000000 at 1749443.0 ns (op 32)

The same mutant passes the host case without the new section, and the
unmutated RTL passes with it. The bench's run went from 20 to 22 s.

``signoff run --only coverage,mutants`` on the tests of this change::

    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught

Coverage is unchanged at 98.467% of lines and 96.292% of branches.

The seven left change nothing that the specification fixes. For each, a
scratch bench logged every change on every output pin for the host,
workload and swap cases, and the traces equalled those of the unmutated
RTL to the picosecond.

================================================ =================================================
survivor                                         why no port or register shows it
================================================ =================================================
``u_pack.credit[0]`` stuck at 1 in               equivalent: a cost is 2 or 4, and for an even
``credit >= cost``                               cost ``(credit | 1) >= cost`` equals
                                                 ``credit >= cost`` (the first record's reading,
                                                 items let in a cycle early, was wrong)
divider ``valid[6]`` stuck at 1                  stage 7 and the quotient reload in idle cycles
                                                 with the last operation's values, after every
                                                 tone has read them, and every tone reloads
                                                 them before its own use
``head.tone`` stuck at 1 in ``read_new``         head frames also read the new bank's table;
                                                 the values reach only the end record's slicer
                                                 bits, which the trellis ignores, so only power
                                                 changes
``group_valid`` stuck at 0 in the ACS ``busy``   while it is high, the job that the search serves
                                                 waits in the traceback queue, whose own busy term
                                                 is then high
``u_coef0`` clock gate test enable stuck at 0    with test_mode high the macro clock still opens
                                                 whenever the macro or BIST enable is high, and
                                                 the macro model does nothing without them; only
                                                 scan on the netlist would show it (a test-mode
                                                 run of the host, workload and swap cases gave
                                                 identical logs)
coef2 collar address bit 9 stuck at 0 in the     descending elements stop at address 512, which
descending end test                              only a macro fault in the lower half, seen by a
                                                 descending element alone, would show; the RTL
                                                 models have no faults
``u_collar_surv.read_second`` stuck at 0         stops that collar logging a failure, which needs
                                                 a faulty macro; ``make bist-netlist-faults``
                                                 plants one in each macro of the final netlist
================================================ =================================================

What was not done: no fault model was added to the RTL bench's macros, since
the bench reaches only the chip's pins, so the two collar mutants stay
uncaught at the RTL.
