Monza-RB integration notes
==========================

Monza-RB is delivered as one hardened block, ``monza_rb``, in ASAP7 at 1.176 ns, with its eight ``rb_slice`` instances inside. The chip places four copies, one beside each sparse compute cluster, with the block's east edge facing the cluster's eight PE ports. What the block does at its ports is in *Monza-RB interface*, and its structure and margins are in *Monza-RB specification*. The figures below come from run 017 (stepping A0) and run 018 (stepping B0).

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - size
     - area
     - placed in the block at
   * - ``monza_rb``
     - 233.754 x 677.972 um
     - 158,478 um\ :sup:`2`
     -
   * - ``rb_slice``
     - 190.674 x 81.000 um
     - 15,445 um\ :sup:`2`
     - x = 38.400 um, y = 0.576 + 85.056 x (7 - n) um for ``u_slice<n>``, orientation N

The origin is the block's south-west corner. The abstract obstructs M1 to M9 over the whole outline, so chip signals are routed around the block and the chip's supply lands only on the block's M9 pins. Inside the block the top's own logic fills a 34 um column along the west edge. The slices stand against the east edge, and a port strip of 4.68 um lies between their east edges (x = 229.074 um) and the block's edge.

Pins
----

Signal pins lie on M4 and M6 at the west and east edges. Each port passes through a buffer of the top. The PE ports' buffers stand in the port strip, each at its pin's height, and so does the one hold buffer that the top adds behind a PE input's buffer (``pe0_part_data[33]``), so a PE wire inside the block is never longer than the strip is wide.

.. list-table:: West edge
   :header-rows: 1

   * - ports
     - y (um)
   * - ``status_flags``
     - 308.10 to 309.10
   * - ``m_axis_res_*``
     - 309.26 to 338.50
   * - ``rst_n``
     - 338.75
   * - ``clk``
     - 339.17
   * - ``s_axis_ptr_*``
     - 339.46 to 391.30
   * - ``scan_in[35:32]``, ``scan_out[35:32]`` (the top's chains)
     - 391.49 to 392.88
   * - ``test_mode``, ``scan_en``
     - 393.09, 393.26
   * - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - within slice n's height, below

Cluster n's PE ports and slice n's scan ports lie within the height of ``u_slice<n>``, straight across from the slice's own pins.

.. list-table:: Slice heights
   :header-rows: 1

   * - n
     - ``u_slice<n>`` (um)
     - ``pe<n>_*``, east edge (um)
     - ``scan_in`` and ``scan_out`` [4n+3:4n], west edge (um)
   * - 0
     - 595.97 to 676.97
     - 597.12 to 675.79
     - 641.86 to 643.49
   * - 1
     - 510.91 to 591.91
     - 512.06 to 590.74
     - 556.80 to 558.43
   * - 2
     - 425.86 to 506.86
     - 427.01 to 505.68
     - 471.74 to 473.38
   * - 3
     - 340.80 to 421.80
     - 341.95 to 420.62
     - 394.24 to 395.66
   * - 4
     - 255.74 to 336.74
     - 256.90 to 335.57
     - 301.63 to 303.26
   * - 5
     - 170.69 to 251.69
     - 171.84 to 250.51
     - 216.58 to 218.21
   * - 6
     - 85.63 to 166.63
     - 86.78 to 165.46
     - 131.52 to 133.15
   * - 7
     - 0.58 to 81.58
     - 1.73 to 80.40
     - 46.46 to 48.10

Slice 3's scan ports stand just above ``scan_en``, because the ingress pins cover the middle of its height.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on M9, each 22 straps of 1.6 um that run the full height (y = 0.531 to 677.439 um). The straps alternate at 10.8 um steps of x, the first ``VSS`` at x = 1.74 um and the first ``VDD`` at x = 4.34 um.

The block is fed from a bump array over its whole area at a pitch of 45 um in both directions, with ``VDD`` and ``VSS`` alternating in both directions. The first bump is ``VDD`` at (22.5, 22.5) um, which gives 5 columns of 15 bumps, 38 on ``VDD`` and 37 on ``VSS``. Each bump lands on the block's M9 straps of its net under a 20 um pad. The map is a requirement on the chip's package plan, because the top's IR drop was checked with it alone. A sparser array, or bumps off these positions, leaves the top's share of the drop unchecked.

The IR-drop limit of 3% is shared as 2.25% from the bumps to the slices' pins and 0.75% inside each slice. The top drops 1.43% on ``VDD`` and 1.37% on ``VSS`` from this map, and a slice 0.37% and 0.32% (runs 017 and 018 alike). These figures rest on the SRAM power estimate below.

Power
-----

Power is given at TT for the bench's workload at 1.176 ns. The block takes 290.9 mW, of which each slice takes 35.9 mW and the seven SRAM macros of a slice 20.6 mW (run 017, and the same in run 018). The macros have only a typical Liberty, which sign-off tops up by a fixed 1.5 mW or 2.5 mW a macro, so these figures are estimates.

Clock and port timing
---------------------

``clk`` enters at the west edge, and the block's own tree reaches every register of the top and the slices. The chip's tree must balance the block's insertion delay against the registers of the PE clusters and of the ingress and results logic. The block's timing views state it as the clock tree path of ``clk``:

.. list-table:: Insertion delay of ``clk``, rising edge, sharp edge at the pin
   :header-rows: 1

   * - corner
     - shortest
     - longest
   * - SS (0.63 V, 100 C)
     - 350 ps
     - 406 ps
   * - TT
     - 262 ps
     - 306 ps
   * - FF
     - 212 ps
     - 249 ps

The ``clk`` pin loads 8.7 to 9.2 fF. B0's views differ from A0's by less than 0.1 ps here. The mean arrival of ``clk`` at the top's own registers, from which the port budgets below are counted, is 403 ps at SS, 296 ps at TT and 236 ps at FF (run 017).

The block is timed with a budget outside each port, counted from the mean arrival of ``clk`` at the block's own registers. The chip must meet these budgets on its side, with its tree balanced as above.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (1.176 ns), outside the block
     - ``shift`` (10 ns)
   * - ``s_axis_ptr_*``, ``m_axis_res_*``, ``status_flags``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 0 to 590 ps
     - 0 to 5 ns
   * - ``pe<n>_*``
     - 0 to 470 ps
     - 0 to 5 ns
   * - ``rst_n``
     - none (asynchronous)
     - 0 to 5 ns

The minimum of 0 means that the chip's path may have no delay at all and the block still meets hold. The budgets assume a BUFx4_ASAP7_75t_L driving each input and 10 fF on each output. Sign-off times the block with 35 ps of setup and 5 ps of hold uncertainty (10 ps in B0) and a 5% on-chip derate on cells and wires.

The block's views are written in the layout mode, which is ``func`` with ``scan_en`` free and ``rst_n`` timed as the synchronous input that it is in ``shift``, where ``test_mode`` bypasses the synchronizer. In ``func`` the chip must treat ``rst_n`` as asynchronous and hold ``scan_en`` and ``test_mode`` low. The arcs carry the clock tree inside the block, and the setup and hold arcs of the inputs carry the block's 5% derate already, so the chip's own derate must reach only the clock-to-output arcs and its own cells.

``make check-views`` times each level's views against the routed level on every port, at SS and FF in both steppings, with the same constraints on each side and the budgets counted from the ``clk`` pin. The block's views read input setup and output hold up to 1.2 ps better than the routed block, and input hold and output setup up to 2.2 ps worse, at every port alike, as a clock arrival about 1.1 ps later in the views would. The ``clk`` pin has about 60 um of wire to the tree's root buffer, which the views hold only as the pin's capacitance. The slice's views agree with the routed slice within 0.13 ps (runs 017 and 018). The hand-off checks by checksum that the slice's views are the ones that the top's sign-off read.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and the top synchronizes it in two stages. It must be held low for at least five cycles. With t\ :sub:`0` the first edge at which ``rst_n`` is sampled high, ``pe<n>_part_ready`` is first high in the cycle that ends at edge t\ :sub:`0` + 134 and ``s_axis_ptr_tready`` in the cycle that ends at edge t\ :sub:`0` + 137, because every merge bank first writes its entries free. With ``test_mode`` high the synchronizer is bypassed and both figures are two cycles earlier. ``rst_n`` is then a synchronous input with the shift mode's budget.

Scan
----

The block has 36 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chain 4n + j is chain j of slice n, and chains 32 to 35 hold the top's own flip-flops, all but the two stages of the reset synchronizer.

.. list-table:: Chains (run 017)
   :header-rows: 1

   * - chains
     - flip-flops
   * - 4n (slice n's chain 0)
     - 2,102
   * - 4n + 1 to 4n + 3
     - 2,101
   * - 32
     - 1,743
   * - 33 to 35
     - 1,742

Shift runs with ``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns, and ``test_mode`` stays at 1 through capture. A load takes 2,102 edges, 21.0 us. A chain of odd length inverts, because the scan flip-flops have only an inverted output. The eight slices are identical, so the tester can shift the same patterns into all of them and compare each ``scan_out`` on its own. The order of each chain is in the hand-off (``scan/``).

A0 and B0
---------

B0 is an ECO on the routed A0 layouts that holds them to a hold uncertainty of 10 ps and a transition limit of 110 ps. It keeps the ports, pins, outline, clock tree and logic of A0, which sign-off checks against the A0 layout, so the LEF of both levels is the same file in both steppings and the chip can take B0's views without moving anything. Each B0 netlist is proved equivalent to its A0 netlist register by register, scan included, and to the RTL with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - of which hold buffers
     - B0 sign-off
   * - ``rb_slice``
     - 46 of 41,240 (0.11%)
     - 0
     - PASS, setup +68.6 ps, hold +2.7 ps at FF (run 018)
   * - ``monza_rb``
     - 210 of 23,803 (0.88%)
     - 33
     - PASS, setup +83.0 ps, hold +0.7 ps at FF (run 018)

The slice's cells were added to repair transitions over 110 ps, and the top's to repair transitions and the hold misses that 10 ps of uncertainty leaves. No cell was moved or removed.

1 GHz grade
-----------

The grade is a third set of views of the same block, laid out afresh at 1.000 ns. Its LEF has A0's outline, pins, pin layers and pin order, and its macros stand where A0's do (``make g1000-dropin``), so the chip places it as A0. Its bump map, grid and straps are A0's.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0
     - 1 GHz grade (run 019)
   * - ``clk``
     - 1.176 ns
     - 1.000 ns, scan shift still 10 ns
   * - hold uncertainty and transition limit
     - 5 ps and 160 ps in A0, 10 ps and 110 ps in B0
     - 10 ps and 110 ps
   * - port budgets outside the block
     - west 590 ps, PE 470 ps
     - the same, so 410 ps and 530 ps remain inside
   * - ``clk`` pin
     - about 60 um of wire to the tree's root buffer
     - a BUFx12 at the pin drives the tree, and the block's views agree with the routed block within 1.0 ps on every port but ``scan_in[15]`` (1.02 ps)
   * - power at TT, workload
     - 290.9 mW (run 017)
     - 324.0 mW, of which a slice 39.9 mW
   * - IR drop from the bump map
     - top 1.43%, slice 0.37%
     - top 1.59%, slice 0.40%
   * - latency
     - 11 cycles, 12.9 ns
     - 11 cycles, 11.0 ns

The grade removes two weaknesses of release 1.0: the block views' offset of about 1.1 ps at every port, which came from the wire on the ``clk`` pin, and B0's thin hold at the top (+0.7 ps), since the grade's top holds by +7.0 ps with the same 10 ps. Its thinnest margin is setup at the top, +10.5 ps in sign-off and +8.7 ps flat at SS from ``s_axis_ptr_tlast`` into ``u_ingress.state_q[0]``, so the chip's budgets at the west ports must be met as stated. The views are written in the layout mode, as A0's, and the chip must treat ``rst_n`` as asynchronous in ``func``. ``make handoff`` puts the grade's views in ``build/handoff/g1000``, in the same folders as A0's.

Stepping C0 and the metal change C1
-----------------------------------

C0 is a new base-layer stepping of the same RTL at 1.176 ns, laid out afresh with B0's 10 ps hold uncertainty and 110 ps transition limit and with spare cells at both levels. Its LEF has A0's outline, pins, pin layers and pin order, and its macros stand where A0's do (``make c0-dropin``), so the chip places it as A0, on A0's bump map. Its views agree with the routed block within 1.0 ps on every port (``make c0-check-views``). C1 is C0 with a functional change made in metal alone, so it keeps C0's base layers, outline, pins and views' shape.

C1 changes two things that the chip sees:

- **PE cluster.** Each slice holds 32 descriptor credits after reset, and after every reset, instead of 16. A PE cluster on a C1 block must hold a descriptor queue of 32 entries and return a credit for each descriptor that it takes, as before. A cluster with 16 entries must not be paired with C1.
- **Software.** ``status_flags`` holds the flags of the range in flight. The accepted configuration beat of each range clears them, and a configuration beat's own flag (bit 0) is set one cycle after it and kept. Software reads the flags of a range after its closing beat and before it sends the next configuration beat, without resetting the block. On A0, B0, the grade and C0 the flags stay set until reset.

Every other figure of *Monza-RB interface* holds for both steppings, latency and throughput included. C0's scan chains carry the spare flip-flops, so each of the 32 chains through the slices holds 2,115 flip-flops and each of the top's own four 1,764, and a load takes 2,115 edges; C1 keeps C0's chains, their order and their inversion (``scan/`` in each hand-off folder). The spare cells that later ECOs can use are listed island by island in the spare map (``doc/spare_map.rst``, which ``make spare-map`` writes with ``scripts/spare_map.py`` from the routed C0 layouts and C1's spare lists), with the cells that C1 has taken. Every standard cell of C0 has two islands within 25 um (``make c0-check-spares-slice c0-check-spares-top``).

Stepping D0
-----------

D0 is the next base-layer stepping, with C1's function and C0's outline, pins, pin layers, pin order and macro places, so the chip places it where C0 and C1 stand, on the same bump map (``make d0-dropin`` against C0's LEF and DEF). Everything that C1 changed for the PE clusters and for ``status_flags`` holds for D0 too: 32 descriptor credits after every reset, and an accepted configuration beat clears the flags. Latency and throughput are those of *Monza-RB interface*. D0 gates the slice's clock inside, so it draws less power and its scan chains are its own: each of the 32 chains through the slices holds 2,115 or 2,116 flip-flops and each of the top's four 1,764 (``scan/`` in its hand-off folder). Its spare islands stand as in C0, with every spare free.

D0's block views read the hold of ``scan_in[15]``, ``scan_in[20]`` and ``scan_in[21]`` 1.16 to 1.19 ps better than the routed block at SS and FF, since those ports keep 6.1 to 6.9 fF of wire ahead of their input buffers, which a view holds only as pin capacitance; every other port of the block's views is within 1.0 ps (``make d0-check-views``, run 024). The chip should keep 1.2 ps of hold margin at those three scan inputs, or time them on the routed block.

.. list-table:: workload power at TT by stepping, mW (estimates, on the SRAMs' typical Liberty and fixed allowance)
   :header-rows: 1

   * - stepping
     - slice
     - top's own
     - block
     - run
   * - A0, B0
     - 35.9
     - 3.98
     - 290.9
     - 017, 018
   * - 1 GHz grade
     - 39.9
     - 4.86
     - 324.0
     - 019
   * - C0
     - 35.6
     - 4.38
     - 289.3
     - 020
   * - C1
     - 35.6
     - 4.38
     - 289.3
     - 021
   * - D0
     - 29.4
     - 4.45
     - 239.3
     - 023
   * - E0
     - 28.7
     - 4.49
     - 233.9
     - 025
   * - F0
     - 28.4
     - 4.34
     - 231.7
     - 026

Stepping E0
-----------

E0 is the base-layer stepping after D0, with D0's RTL and function, and C0's outline, pins, pin layers, pin order and macro places, so the chip places it where C0, C1 and D0 stand, on the same bump map (``make e0-dropin`` against C0's LEF and DEF). Everything said of D0 above holds for E0: C1's descriptor credits and ``status_flags``, the latency and throughput of *Monza-RB interface*, and spare islands as in C0 with every spare free. Its scan chains are its own, each of the 32 through the slices of 2,115 or 2,116 flip-flops and each of the top's four of 1,764 (``scan/`` in its hand-off folder). Every input buffer of the top's west edge stands at its pin, ``scan_in`` included, and both levels' views read every port within 1.0 ps of the routed block (``make e0-check-views``, run 025), so D0's hold margin on three scan inputs is not needed for E0.

The chip's tree reaches each slice's ``clk`` pin and the top's own registers as the table gives, at SS and TT on the routed levels (``make clock-latencies``, run 025). B0 and C1 keep the trees of A0 and C0. A slice's registers are clocked at the slice pin's arrival plus the slice's own latency.

.. list-table:: clock latency from the ``clk`` pin, ps, SS (TT)
   :header-rows: 1

   * - stepping
     - slice, pin to registers
     - block, pin to the slices' pins
     - block, pin to the top's registers
   * - A0, B0
     - 192 to 211 (144 to 158)
     - 203 to 214 (149 to 162)
     - 413 to 435 (300 to 324)
   * - 1 GHz grade
     - 185 to 205 (139 to 157)
     - 217 to 226 (167 to 176)
     - 421 to 442 (317 to 336)
   * - C0, C1
     - 191 to 204 (142 to 156)
     - 206 to 217 (160 to 167)
     - 359 to 424 (266 to 320)
   * - D0
     - 247 to 264 (182 to 198)
     - 229 to 239 (175 to 187)
     - 423 to 495 (317 to 380)
   * - E0
     - 226 to 251 (169 to 190)
     - 215 to 232 (157 to 172)
     - 412 to 481 (304 to 364)
   * - F0 (its own outline)
     - 200 to 267 (148 to 203)
     - 211 to 220 (161 to 171)
     - 430 to 501 (319 to 384)

Derivative F0
-------------

F0 is E0's design, with a mend of its RTL, in a narrower slice and block. It does not drop in where A0 to E0 stand: A0, B0, the grade, C0, C1, D0 and E0 all keep A0's outline of 233.754 x 677.972 um and their bump map, and F0 is a block of its own outline, for a chip planned around it. Everything said of E0 above holds for F0's function, C1's descriptor credits and ``status_flags``, the latency and throughput of *Monza-RB interface* and the same scan ports, but for the two points that F0 mends: a stray partial that reaches its entry after the entry's row has completed is dropped with ``status_flags[4]``, and ``s_axis_ptr`` and every ``pe<n>_part`` close at the edge at which their logic takes reset (*Monza-RB interface*, Merging and Reset). Release 1.5's F0, at commit ``829636e``, has E0's netlists and neither mend. The F0 slice's outline, pins, pin order and macro places are those of release 1.5's, and so is the block's outline. Its scan chains are its own, each of the 32 through the slices of 2,114 flip-flops and each of the top's four of 1,764 (``scan/`` in its hand-off folder), and its spare islands are its own, every spare free.

.. list-table:: F0 outline
   :header-rows: 1

   * - level
     - size
     - area
     - placed in the block at
   * - ``monza_rb``
     - 219.336 x 677.972 um
     - 148,704 um\ :sup:`2`
     -
   * - ``rb_slice``
     - 176.256 x 81.000 um
     - 14,277 um\ :sup:`2`
     - x = 38.400 um, y = 0.576 + 85.056 x (7 - n) um for ``u_slice<n>``, orientation N

Every pin keeps E0's layer and its height on both edges. The west pins stand at x = 0 as in E0, and the east pins, every PE port, at x = 219.336 um in place of 233.754 um. The slices' east edges stand at x = 214.656 um, and the port strip fills the 4.68 um from there to the block's edge.

The block is fed from the same bump array as E0's, 45 um in both directions with the first ``VDD`` bump at (22.5, 22.5) um and 20 um pads on the M9 straps, which on the narrower block gives five columns of 15 bumps, the easternmost 16.8 um from the east edge. F0's block draws 233.2 mW on the workload at TT over 0.1487 mm\ :sup:`2`, 1.57 W/mm\ :sup:`2` against E0's 1.48, and from this map the top drops 1.23% on ``VDD`` and 1.12% on ``VSS`` and a slice 0.46% and 0.37% (run 027), inside the shares of 2.25% and 0.75%. These figures rest on the SRAM power estimate.

The chip's tree reaches F0's slice pins and the top's registers as the latency table of E0's section gives for F0 (``make clock-latencies``, run 027). F0's slice tree aims at a slew of 45 ps at its registers, so its own latency spreads over 67 ps at SS, where E0's spreads over 25.

F0's views read every port within 1.0 ps of its routed levels (``make f0-check-views``), and its PE inputs within 0.1 ps of flat timing (``make f0-flat-timing``, run 027). ``make handoff-f0`` writes F0's folder, ``build/handoff/f0``, as E0's.

Deliverables
------------

``make handoff`` writes the views of each stepping into ``build/handoff/a0``, ``b0``, ``g1000``, ``c0`` and ``c1``, ``make handoff-d0`` D0's into ``build/handoff/d0``, ``make handoff-e0`` E0's into ``build/handoff/e0`` and ``make handoff-f0`` F0's into ``build/handoff/f0``. It builds nothing. It fails when a file is missing, when a sign-off run's verdict is not PASS (``HANDOFF_VERDICTS`` can widen that), or when a GDS, DEF or slice view differs from the one that its sign-off run judged. Each folder ends with ``MANIFEST``, the SHA-256 of every file in it.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds/``
     - ``monza_rb.gds``, with the slices' layout merged in, and ``rb_slice.gds``
   * - ``lef/``
     - ``monza_rb.lef`` and ``rb_slice.lef``, abstracts with pins and obstructions
   * - ``lib/``
     - ``monza_rb_{ss,tt,ff}.lib`` and ``rb_slice_{ss,tt,ff}.lib``, written one corner a session without the ports' driving cell
   * - ``netlist/``
     - the routed netlist of each level as sign-off wrote it from the DEF and ran it at gate level, without supply pins, the top with each slice as a cell
   * - ``spef/``
     - ``<level>_nominal_rc.spef``, the one extraction of each level. The kit has a single RC rule set, and sign-off used the same parasitics at SS, TT and FF. The top's leaves the slices out, so a flat run reads the slice's at each ``u_slice<n>``
   * - ``sdc/``
     - the constraints as committed (``SIGNOFF_MODE`` selects ``func`` or ``shift``, ``STEPPING`` selects ``a0``, ``b0``, ``c0``, ``c1``, ``d0``, ``e0`` or ``f0``, and ``GRADE`` the grade), and ``effective/<level>_<mode>_<corner>.sdc`` as sign-off read them. The committed files call sign-off's SDC helper, and the effective ones stand alone
   * - ``scan/``
     - the order of every chain of each level
   * - ``signoff/``
     - the report of each whole sign-off run
   * - ``eco/`` (B0)
     - ``eco_b0.tcl``, the ECO's log of each level, and each level's proofs against A0 (``*_a0``) and against the RTL (``*_rtl``)
   * - ``eco/`` (C1)
     - the patches, the written rules (``*.eco``) and the ECO scripts; for each level the spares taken (``*_spares.txt``), the changed registers, the timing through each rerouted net, the layers that differ from C0's GDS (``*_masks.txt``), and three proofs: the rest equal to C0 outside the changed points (``*_c0_rest``), the patched netlist equal to C1's synthesis (``*_synthesis``) and the routed level equal to the patched RTL (``*_rtl``)

Known weaknesses
----------------

The SRAM macros are the kit's ``fakeregfile_64x64`` and ``fakeregfile_128x64``. They have only a typical Liberty and no layout, so the GDS holds 56 empty macro cells that the chip must fill with real memories of the same abstract. Paths through them are timed with twice the cell derate and are estimates, like the power and IR drop that rest on them.

ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and its DRC ran on a sample of the die's windows (327 of 1,632 in the block and 36 of 180 in the slice).

The thinnest margins are hold at FF. In A0 the block holds by +5.7 ps and sets up by +83.0 ps at SS (run 017), timed on the slice's views, which agree with flat timing on these paths. In B0 the block holds by +0.7 ps with 10 ps of uncertainty, on a path of its own spine (``g_back[0].tap_result_q[33]`` to ``g_tap[2].tap_beat_q[122]``), and its PE inputs by +1.3 ps (run 018).
