Seventh whole sign-off (release 1.2, database rebuilt)
======================================================

The machine that ran the sixth whole sign-off (runs/signoff-sixth.rst) was
replaced before that run's DRC line and verdict were read, and its build
cache went with it. The database of commit b4cac3c was therefore built
again with ``make gds NUM_CORES=8`` from an empty cache, on 8 threads in
every stage, and judged again.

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
(6_final and 6_gds: see below)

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
(The final stage, the GDS and the sign-off follow below.)
