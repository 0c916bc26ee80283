Rebuild with the final stage's setup and clear repair
=====================================================

The database of commit 3d63a15, built with ``make gds NUM_CORES=8`` from an
empty cache (the build folder of the earlier machine was lost), every stage
on eight threads. It is the database that the whole sign-off in
runs/signoff-seventh.rst judges.

Stage times (this machine)::

    1_synth: done in 36 s
    2_floorplan: done in 5 s
    2_pdn: done in 18 s
    3_place: done in 123 s
    4_cts: done in 119 s
    5_route: done in 1503 s
    5_eco: done in 836 s
    5_extract: done in 45 s
    5_shift: done in 36 s
    6_clear: done in 1462 s
    6_shift: done in 413 s
    6_final: done in 1922 s
    6_gds: done in 395 s

That is 1 h 55 min in all (6_clear counted once; its first build, discarded, took 1,316 s), against 4 h 7 min for the rebuild of b4cac3c on
the earlier machine (runs/rebuild-empty-cache.rst).

The rebuild of b4cac3c read again
---------------------------------

runs/rebuild-empty-cache.rst put that build's -1.280 ns at the slow corner
down to recovery into ``u_collar_coef3.background``. That was a misreading:
the final stage's log prints the worst path of each path group, and the
recovery path came first in the asynchronous group with its slack line left
out of the excerpt. In this build the same path, through the same seven
fanout buffers (``fanout10567`` to ``fanout10405``, already on the reset at
the clock tree stage), meets recovery by 2.99 ns::

    Endpoint: u_core.u_collar_coef3.background$_DFFE_PN0P_
              (recovery check against rising-edge clock core_clk)
    Path Group: asynchronous
       0.49    8.61 ^ fanout10405/X (sg13g2_buf_1)
               8.62   data arrival time
              11.60   data required time
               2.99   slack (MET)

The miss is a setup path of the core clock, three groups further down in
the same report::

    Startpoint: u_core.u_trellis.u_tb.output_index[4]$_DFFE_PN0P_
    Endpoint: u_core.u_trellis.u_tb.walk_state[3]$_DFFE_PP_
       0.97    4.00 v fanout9713/X (sg13g2_buf_1)
       1.30    5.30 ^ _42080_/Y (sg13g2_inv_2)
       1.31    6.61 ^ fanout9693/X (sg13g2_buf_1)
       1.36    7.97 ^ fanout14833/X (sg13g2_buf_1)
       0.40    8.36 ^ fanout15126/X (sg13g2_buf_1)
       1.37    9.73 ^ fanout15534/X (sg13g2_buf_1)
       0.90   10.64 ^ fanout15533/X (sg13g2_buf_1)
      12.84   data arrival time

``fanout15534`` is also one of that build's two load misses. The final
stage of b4cac3c counted hold, slew, load and fanout only, so it never saw
setup.

Second ECO round (6_clear)
--------------------------

6_clear ends with a design-rule repair on its own extraction and a reroute.
That repair builds fanout buffers of drive 1 on long nets (up to 1.4 ns a
stage at the slow corner), and nothing timed setup after it. Two builds of
the stage:

============================== ============ ==============================
6_clear                        setup, slow  note
============================== ============ ==============================
commit 0dfdbb7                 -1.205 ns    no setup repair after the
                                            design-rule repair
commit 3d63a15                 -1.246 ns    setup repaired after it: the
                                            repair read -0.735 ns and left
                                            -0.036 ns
============================== ============ ==============================

The setup repair added in commit 3d63a15 gained nothing. It read -0.735 ns
where the reroute then found -1.246 ns, because the session holds the
extraction and no parasitic estimate: the nets that the design-rule repair
had just made have no parasitics, and the resizer times them with wire load
models (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``). The repair is therefore blind to the wires of its own new
buffers in every ECO session of the flow. That weakness is listed; its
cure, an estimate for the nets that a repair makes in a session that holds
an extraction, changes every ECO stage and was not tried here.

The clear step itself found 31 removal endpoints under 0.1 ns and no
recovery endpoint, and mended them with 7 delay cells in one round; worst
after it: removal +0.100 ns (shift, fast), recovery +0.649 ns (shift,
slow).

Final stage (6_final)
---------------------

The final stage now counts setup (recovery included) as a miss, times the
clears in every mode and corner in each round, repairs setup where a corner
misses it, and gives a driver that repair leaves over its slew or load
limit the next size. On this build::

    Timing slow: setup WNS -1.246 TNS -5.71, hold WNS 0.200 TNS 0.00
    Leaf gate test enable: 3 buffers moved to scan_en_core, 17 wrapper gates to u_core.test_enable, 17 nets to route again
    Shift hold: 2 delay cells ahead of u_core.u_trellis.u_pack.pending[12]$_DFFE_PN0P_/SCD
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -0.316 TNS -6.37
    Final repair, round 1: 37 misses
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Final repair: fanout9611/X, driver fanout9611 from sg13g2_buf_1 to sg13g2_buf_4
    Final repair, round 1: 19 cells added or resized
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.202 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.088 TNS 0.00
    Final repair, round 2: 1 misses
    Final misses: wire15563/X (capacitance)
    Final repair: wire15563/X, driver wire15563 from sg13g2_buf_1 to sg13g2_buf_4
    Final repair, round 2: 10 cells added or resized
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.202 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.095 TNS 0.00
    Final repair, round 3: 0 misses
    Asynchronous clears func slow: removal 0.567 ns, recovery 2.984 ns
    Asynchronous clears shift slow: removal 0.567 ns, recovery 0.650 ns
    Asynchronous clears shift fast: removal 0.100 ns, recovery 3.425 ns
    Final repair: no miss left

Here the repair works on the extraction of the nets it resizes, so its
reading holds after the reroute: four resized cells took setup from
-1.248 ns to met. The in-session timing keeps the three corners in one
session; sign-off times each corner alone (runs/signoff-seventh.rst).

The same final stage was run once beforehand, in a build folder of its own
on six threads, on the 6_shift database that followed the 6_clear of commit
0dfdbb7 (setup -1.205 ns): it took the same three rounds and ended with
"Final repair: no miss left".

Clear repair trials on the clock tree stage's database
------------------------------------------------------

Before the route, the new recovery step was run on a copy of 4_cts.odb
with placement parasitics and a margin of 2.7 ns, so that recovery
endpoints existed: the first round mended all seven stages of the reset
string (for example ``fanout10417 (1.349 ns) from sg13g2_buf_1 to
sg13g2_buf_4``) in one round, where the former step mended one stage per
round. That trial also stopped once on ``[ERROR EST-0104] inconsistent
parasitics state`` when the resizer's insert_buffer followed the step's
direct edits of the database; the step now makes its buffers in the
database as the delay cells are made, and every stage runs the resizer
before the clear step. The trial ran only on placement parasitics; in this
build no recovery endpoint came under the margin, so the recovery branch
of the step has not run on a routed database.

A comment in flow/final.tcl of commit 3d63a15 (section MISSES) still says
that the final stage of the b4cac3c rebuild read recovery at -1.280 ns; the
miss was setup, as above. The comment was left as it is, since editing the
stage's script would make ``make`` rebuild 6_final and 6_gds from the
signed flow; it is to be mended with the next change of that stage.
