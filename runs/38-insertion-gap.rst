Run 38: core insertion, global route against extraction
=======================================================

Run 38 looks for the cause of the gap between the core insertion that our
clock report reads at global route and the extracted one: 329.2 ps in run
31 against 344.1 ps in run 32, both in ``powersave`` at the slow corner,
where release 1.1 read about the same at both. It reads run 32's databases
(``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_eco.odb``, ``6_final.odb`` and
the SPEF) with short OpenROAD scripts on one thread, from 13:37 to 14:10.
Nothing was changed or built; the scripts are not committed.

Stage by stage
--------------

The clock path of run 32's latest core sink,
``u_bank_ctrl.u_out_queue.g_entry[1].beat[65]``, was traced from the
switch's test multiplexer, with the parasitics of the global routes
(``estimate_parasitics -global_routing``, the platform's layer values) on
``5_1_grt.odb`` and with the extracted SPEF on ``6_final.odb``, each in its
own session with only the slow corner loaded and the ``powersave`` SDC.

====================================== ========== ========= =======
step, arrival in ps                    global     extracted change
                                       route
====================================== ========== ========= =======
switch output (``u_mux_test``)         86.0       81.8      -4.2
``core_clk_root``, cell and input net  20.5       19.8      -0.7
``core_clk_trunk`` net                 31.7       36.9      +5.2
``core_clk_trunk_branch3_1`` cell      41.6       43.4      +1.8
``core_clk_trunk_branch3_1_net``       20.6       28.2      +7.6
``core_clk_trunk_branch2_8`` cell      38.4       41.4      +3.0
``core_clk_trunk_branch2_8_net``       13.8       11.8      -2.0
``core_clk_trunk_branch1_91``, net     40.9       40.4      -0.5
clock gate ``u_icg_3`` and its net     35.7       40.4      +4.7
sink                                   329.2      344.1     +14.9
====================================== ========== ========= =======

The largest step is ``core_clk_trunk_branch3_1_net``, with the slower edge
it hands to the next buffer: about 12 ps of the 14.9 between them.

The cause
---------

In the global route the net's guides are on M6 (82 um) and M7 (126 um), with
M5 only in the pin stacks. The routed wire in ``5_2_route.odb``, unchanged
through the ECO and the final database, has 71.1 um on M5, 72.6 um on M6 and
50.9 um on M7, with 29 M4-M5 and 24 M5-M6 vias. One M7 guide, a column of 68
um at x 120.84 to 121.41 um (y 72.4 to 140.8 um), was routed wholly on M5,
in short pieces that jog between three tracks from x 120.96 to 121.08 um.
That column lies over the core grid's M7 stripe pair: VSS from x 120.608 to
121.152 um and VDD from 121.352 to 121.896 um, which leaves M7 only the 0.2
um gap between the stripes. The detailed router did not use it; whether the
spacing rules to the wide stripes leave a track there was not checked. M5
has 1.5 times M7's resistance per micron in the platform's values (19.3
against 12.5 ohm/um). The extracted resistance of the net, over all its
branches, is 4,128 ohm; the M5 wire accounts for about 1,370 ohm at the
platform's value.

``set_routing_layers -clock M6-M7`` binds the global router only; the
detailed router may route a guide on another layer.
Among the 145 clock nets above the leaves, this net has the most wire below
M6 (74.5 of 556 um of M5 and 753 um of M2 to M4 in all, against 4,182 um on
M6 and M7); the next has 47.8 um.

The other steps are smaller and of both signs. The trunk net has the same
layers in its guides and its wire (M6 92 um, M7 84 um) and still reads
5.2 ps slower extracted than estimated; the switch output reads 4.2 ps
faster. Neither was looked into further.

What it means
-------------

The insertion is still within the specification's 350 ps (344.1 ps
extracted in run 32). A later build could keep the tree's upper guides off
the M7 stripe columns, for instance by placing the branch buffers between
stripe pairs or by a routing blockage for clock nets over the stripes; that
was not tried.
