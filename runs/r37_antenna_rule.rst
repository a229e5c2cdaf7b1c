R37 and R38: the set-up's antenna rule in the timing ECO, and the scan input paths (trials)
===========================================================================================

What R34 and R35 left open
--------------------------

The strict form of the kit's antenna deck (``make check-antenna-strict``) found one
gate over the cumulative ratio of 200 on each of the last two routed tops:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate
     - Strict deck
     - OpenROAD's ``check_antennas``
   * - R34
     - ``u_stream_broadcast/g_tile[0].data1[18]`` D
     - 200.4 (Metal3 130.0, Metal4 65.9)
     - 199.47 on Metal4, against a limit that the driver's diffusion raised to 56,544
   * - R35
     - ``u_read_router/_528_`` A_N
     - 200.7 (Metal2 190.3, Metal3 9.4)
     - 199.73 on Metal3, against 200

The deck adds up a gate's ratio layer by layer and leaves out a layer only where the
gate's wires up to that layer already reach diffusion. R34's register reaches its
driver (``wire2984``, at 1,615.7, 969.4 um) only through a 2.4 um Metal5 jog
(Metal4, Via4, Metal5, Via4, Metal4), so its Metal3 and Metal4 count. OpenROAD's
check credits the driver on Metal4 already, and neither the stage's repair nor the
repair with a 20% ratio margin at global routing adds a diode there. R35's gate is an
ordinary near miss that detailed routing made: its long Metal2 wire came after global
routing, and the route stage's own repair works without margin.

Rules that were tried
---------------------

All figures are from ``check_antennas -verbose`` on trial R35's ``6_final.odb``
(18,348 gate pins), read in a session of their own.

.. list-table::
   :header-rows: 1

   * - Rule
     - Gates over
     - Kept
   * - The kit's limits (the flow's check)
     - 0
     - it passes both misses
   * - No diffusion counted at all, at 200
     - 190
     - no
   * - No diffusion counted at all, at 180
     - 214
     - no
   * - The layer where OpenROAD first counts diffusion taken as unprotected, at 180
     - 170
     - no
   * - Joins traced on the routed wires, at 180
     - 2
     - yes

Trial R37a (``/var/cache/moorhen-hist/t36``, never committed) put the diodes of the
"no diffusion" rule in at the end of global routing, where the flow's estimate would
see them. On R35's tree it asked for 250
diodes, and detailed placement could only legalize them 11.5 um from their gates by
median, 72 um at the 90th percentile and 121 um at most, since the spine's cells stand
densely beside the tile edges. A diode that far away protects nothing on the layers
below its join. That trial was stopped in detailed routing.

Fix
---

``flow/scripts/antenna_rule.tcl``, applied by the top's timing ECO
(``ANTENNA_RULE_MARGIN = 0.10`` in flow/moorhen_hist/config.mk, commit 9bdc865):

1. ``check_antennas -verbose`` gives each gate's partial ratio on each layer. Gates
   whose cumulative ratio with no diffusion counted passes 90% of the limit go on.
2. For each of them, the net's routed wires are decoded into shapes (segments with
   the layer's width, vias that span two layers, pin boxes), and the shapes up to each
   layer are joined where they touch. A layer is protected where the gate's group
   holds a standard cell's output or an antenna diode. A tile pin counts as no
   diffusion.
3. A gate whose sum over its unprotected layers passes 90% of the limit gets a diode
   on its pin. The ECO round legalizes it with every other cell locked and routes its
   net again, as it does a resized cell.
4. The ECO's check step asks for a round while any gate needs a diode. After three
   rounds the flow goes on, and ``check-antenna-strict`` judges what is left.

On the routed tops the rule finds::

    R34: antenna_rule: 18324 pins read, 207 over 90% of the limit with no diffusion counted, 5 of them over it on the layers that their wires leave unprotected
    antenna_rule: u_stream_broadcast/g_tile\[0\].data1\[18\]$_DFF_P_/D on u_stream_broadcast/net2980: 199.47 against 200 by Metal4, unprotected on Metal2 Metal3 Metal4
    R35: antenna_rule: 18348 pins read, 214 over 90% of the limit with no diffusion counted, 2 of them over it on the layers that their wires leave unprotected
    antenna_rule: u_read_router/_528_/A_N on u_read_router/_096_: 199.73 against 200 by Metal3, unprotected on Metal2 Metal3

The other four gates on R34 stand between 183 and 197.

Trial R37
---------

R37 routed R35's clock tree again (``/var/cache/moorhen-hist/t36``, ORFS called stage by
stage at 6 threads as R35 was, then the Makefile's ECO loop by hand) with commit
9bdc865. Its route repeated R35's, and the ECO ran two rounds::

    eco: worst setup 0.511 ns, worst hold 0.067 ns
    antenna_rule: u_read_router/_528_/A_N on u_read_router/_096_: 199.26 against 200 by Metal3, unprotected on Metal2 Metal3
    antenna_rule: output1797/A on net2865: 187.23 against 200 by Metal4, unprotected on Metal2 Metal3 Metal4
    eco: 2 gates need a diode by the antenna rule
    ...
    max displacement            3.6 u
    eco: 2 of 9041 signal nets routed again
    eco: 0 router violations
    eco: 0 untouched nets with changed wires
    ...
    antenna_rule: 18348 pins read, 214 over 90% of the limit with no diffusion counted, 0 of them over it on the layers that their wires leave unprotected
    eco: the level meets timing and the antenna rule

The check step reads the ECO's start database, whose wires extraction has reordered,
and gives 199.26 where the repair step reads 199.73 on the same gate. The strict deck
then found nothing on R37's GDS (``flow/checks/antenna_strict.py``, by hand)::

    antenna_strict: PASS no antenna violation

The ECO took 2.7 minutes, the GDS included.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates the strict deck finds
     - Diodes the rule adds
   * - R35
     - 1 (200.7)
     - (no rule)
   * - R37
     - 0
     - 2

The scan input paths
--------------------

The third miss of ``check-rc-correlation-top`` in R34 was ``scan_in[2]`` to
``u_tile1/scan_in[0]`` at -11.74%. Its three nets, estimated (``5_1_grt_slow.spef``)
against extracted (slow corner), with their lengths:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Estimated
     - Extracted
     - Estimated length
     - Routed length
   * - ``net1741``
     - ``input1742`` (sg13g2_buf_2, the port buffer)
     - 43.0 fF
     - 56.8 fF
     - 258 um (Metal2 237)
     - 275 um, 16 vias (Metal2 179, Metal4 57)
   * - ``net3228``
     - ``wire3232`` (sg13g2_buf_8)
     - 76.0 fF
     - 96.3 fF
     - 394 um
     - 408 um, 20 vias
   * - ``net3227``
     - ``wire3231`` (sg13g2_buf_8)
     - 120.3 fF
     - 131.1 fF
     - 586 um
     - 582 um

Each net routes within 7% of its estimated length, but reads 9 to 32% more
capacitance extracted. The set-up's Metal2 figure (0.146 fF/um) is low for a long
Metal2 run, because it is fitted over every net, and a third of the estimate's Metal2
is the pin stubs that detailed routing doesn't draw. ``net3228`` reads 0.236 fF/um
over its routed length among the spine's upright buses.

With the port buffer swapped in the timer on the same parasitics, the path's error is
-11.74% with sg13g2_buf_2, -10.6% with sg13g2_buf_4 and -9.8% with sg13g2_buf_8, so
the weak port buffer is not the main part of it, and the port buffers were left as
they are. Moving the north tiles' scan pins to the north edge would shorten these
paths from about 960 to 570 um of spine. Trial R38 (``/var/cache/moorhen-hist/t37``,
never committed) placed them there, but the architecture puts every scan pin on the
south edge, so it was stopped in global routing and the pins stay. In the clean run R36
these paths pass, at -9.17% at worst (runs/r36_clean_signoff.rst).
