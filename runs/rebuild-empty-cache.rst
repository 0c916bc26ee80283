Database of commit b4cac3c rebuilt from an empty cache
======================================================

The machine that ran the sixth whole sign-off (runs/signoff-sixth.rst) was
replaced before that run's DRC line and verdict were read, and its build
cache went with it. The database of commit b4cac3c was therefore built
again with ``make gds NUM_CORES=8`` from an empty cache, on 8 threads in
every stage. It misses timing in its final stage, so no sign-off was run
on it.

Stage times from the empty cache::

    1_synth: done in 76 s
    2_floorplan: done in 11 s
    2_pdn: done in 46 s
    3_place: done in 302 s
    4_cts: done in 251 s
    5_route: done in 3716 s
    5_eco: done in 1772 s
    5_extract: done in 62 s
    5_shift: done in 54 s
    6_clear: done in 3022 s
    6_shift: done in 740 s
    6_final: done in 3993 s
    6_gds: done in 755 s

The rebuilt database is close to that of the sixth run but not the same,
since the stages up to 6_clear of that one were built before every stage
was pinned to eight threads. The shift-mode hold stage found 43 endpoints
and changed 15 cells (44 and 17 in the sixth run), and after its reroute
the same one endpoint missed again::

    [INFO RSZ-0046] Found 43 endpoints with hold violations.
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.059 TNS 0.00
    6_shift: 15 cells added or resized
    6_shift route: 28 nets, 0 violations
    u_core.u_trellis.u_pack.pending[12]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    1.05    0.80   -0.26 (VIOLATED)

Correction (runs/rebuild-final-repair.rst): the -1.280 ns below is a setup
miss of the core clock, from ``u_tb.output_index[4]`` to
``u_tb.walk_state[3]`` through strings of drive-1 fanout buffers, not the
recovery path printed first. The report prints the worst path of each path
group, and the excerpt kept the asynchronous group's path without its slack
line; in the build of commit 3d63a15 that recovery path, through the same
seven buffers, meets by 2.99 ns. The paragraph after the excerpt is the
reading made at the time and is wrong on this point.

The final stage then read a miss at the slow corner from its
first timing on, which it does not repair, and ended with two load misses
of its own count::

    Timing slow: setup WNS -1.280 TNS -5.99, hold WNS 0.202 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.088 TNS 0.00
    Endpoint: u_core.u_collar_coef3.background$_DFFE_PN0P_
              (recovery check against rising-edge clock core_clk)
       0.00    2.85 ^ u_core.u_reset_core.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.21    3.40 ^ _80255_/X (sg13g2_a21o_1)
       0.94    4.33 ^ fanout10567/X (sg13g2_buf_1)
       0.92    5.25 ^ fanout10420/X (sg13g2_buf_2)
       1.09    6.34 ^ fanout10417/X (sg13g2_buf_1)
       ...
       0.49    8.61 ^ fanout10405/X (sg13g2_buf_1)
               8.62   data arrival time
    fanout15534/X                           0.30    0.31   -0.01 (VIOLATED)
    fanout9611/X                            0.30    0.30   -0.00 (VIOLATED)
    Final repair: misses remain

The synchronised reset reaches the BIST collar of ``u_coef3`` through a
string of seven single- and double-drive fanout buffers that take 5.2 ns:
launched at 2.85 ns and captured at 12.13 ns (the next edge, with 2.42 ns
of latency behind the FEQ unit's root gate), it arrives 1.280 ns late. In
the database of the sixth run every recovery path passed (at least
+0.881 ns, in shift). The asynchronous clear repair of 6_clear
therefore does not converge on every build: it left this string in place
here. The cause is read from this log only; the repair was not changed
and no stage was run again, since the session's time was spent.

Consequence: ``make`` from a clean checkout of commit b4cac3c does not
build a database that passes sign-off's slack and electrical checks, and
release 1.2 was not made. The GDS of this build was written (6_gds) but
not judged.
