Strict antenna trial: diodes beside the three cells
===================================================

The strict antenna check failed on the GDS of commit 3d63a15 (release 1.2,
runs/signoff-seventh.rst) on seven gate polygons at three cells:
``leaf_clock_gate_140_copy_4`` (201.2), the input of ``wire10115``
(200.5) and ``u_tab_b0.read_data[20]`` (200.2). Each of these nets reaches
a diode or a driver only through Metal4 or above.

Trial
-----

This is a trial and not a stage of the flow. flow/antenna_trial.tcl (in
commit 3191316; the antenna stage, flow/antenna.tcl, took its place) loads
the final database of 3d63a15 in a build folder of its own and puts one
``sg13g2_antennanp`` beside each of the three cells on every input net but
the clock. That makes seven diodes: GATE and SCE of the clock gate, A of
the buffer, and RESET_B, SCD, D and SCE of the flop. It then legalizes and
routes only those nets, and writes the final views again. flow/gds.py then
wrote the GDS from that folder, and ``make antenna-strict GDS=...``
judged it. It ran on 8 threads, from about 22:05 to 22:34 UTC::

    Antenna trial: antenna_trial_1 on net14007 at leaf_clock_gate_140_copy_4/GATE
    Antenna trial: antenna_trial_3 on net15153 at wire10115/A
    6_final: 7 cells added or resized
    6_final route: 7 nets, 0 violations
    Timing slow: setup WNS -2.503 TNS -18.77, hold WNS 0.202 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.095 TNS 0.00
    GDS written in 385 s
    ANTENNA STRICT PASS: no gate over its limit in /var/cache/indri_feq/trial-antenna/6_final.gds

The slow corner's -2.503 ns is the path to ``eg_data[0]`` in the
``egress_clk`` group. This trial session times the forwarded egress clock
with both corners loaded, and it did not take the egress ports out as the
final stage does (flow/eco_round.tcl, eco_egress_out_of_repair). Sign-off
times each corner alone, and there it read output setup at the slow corner
of +0.866 ns on 3d63a15. In the same session the core clock's worst path,
to the enable of ``leaf_clock_gate_184``, meets by 0.04 ns (+0.045 ns in
that sign-off). The diodes on the reset and scan enable nets rerouted those
two nets whole, with 0 router violations.

What it decides
---------------

A diode beside the gate, joined by the router at the gate's own level,
clears all seven polygons on this route. The trial database was not put to
sign-off: no DRC, LVS or one-corner timing was run on it. The release
database stays that of 3d63a15.

To make this part of the flow, a stage would run the strict check on the
GDS, map each polygon over the limit to its cell, and put the diodes in as
here; whether the diodes on the reset and scan enable nets, which the
trial added with the flop's other inputs, are needed was not tried apart.
Then it would write the GDS again and run the whole sign-off. That stage was not written in this session.
