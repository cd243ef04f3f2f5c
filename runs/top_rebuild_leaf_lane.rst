Top rebuilt on the leaf-buffer lane
===================================

With the build folder lost to a change of machine, the top had to be built again in any case, and we built it on the adopted leaf-buffer lane (runs/lane_leaves_adopted.rst) and on the RTL with the R channel register (doc/plan.rst, Changes after freeze), with the default tree (``TOP_TREE=top_tree``) and the flow's own targets at 8 threads:

.. code-block:: text

   make -C flow THREADS=8 top-grt

The lane's mean clock arrival for the top fell from 198.7 to 154.1 ps at SS, so the tree stage balances the top's registers to an earlier target, and the question for this run was how far the flat insertion and the setup at the tree stage and at global route move with it.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure, func_hi SS
     - default top on the TritonCTS lane (runs/machine_rebuild.rst, runs/top_clock_taps.rst)
     - this run
   * - lane registers and top registers, mean, after the balance
     - about 600 ps
     - 575.1 and 573.9 ps
   * - setup after the tree stage's repair
     - -76.9 ps (TNS -5.44 ns)
     - -80.0 ps (TNS -7.28 ns)
   * - hold buffers at the tree stage (both corners), hold after
     - 5,609
     - 3,524, -2.45 ps (from -288.7 ps)
   * - flat insertion from pll_hi_clk, SS / FF (estimate)
     - 796.4 / 555.8 ps
     - 722.2 / 488.6 ps
   * - flat core-register skew, SS / FF (estimate)
     - 316.2 / 252.9 ps
     - 287.8 / 206.2 ps
   * - flat cfg_clk insertion, SS / FF (estimate)
     - 488.4 / 329.8 ps
     - 475.1 / 316.3 ps

The flat figures are ``make flat-timing FLAT_ESTIMATE=1`` on the tree-stage database with the routed lane (placement parasitics; the slack rows of that mode are not judged).
The latest register at SS is a lockup latch on a lane's scan input (``scan_lockup_10_18``), and the earliest is a lane's pix_valid, which the lane now clocks about 30 ps before its mean on purpose.
The routed default top read about 120 ps less skew than this estimate (runs/top_clock_taps.rst), so the estimate places the routed skew near 170 ps, still over the limit of 100 ps, and the insertion about 125 ps over its limit of 595 ps.

Global route
------------

.. code-block:: text

   global route, setup step:  worst slack max -255.24 before repair, -205.70 after (tns max -19232.90); no overflow, 1,090,941 um
     u_tag_pipeline/compare_tile_x[6]$_DFF_P_/D   -205.70
     u_tag_pipeline/compare_error$_DFF_P_/D       -144.58
     u_tag_pipeline/compare_count$_DFF_P_/D       -132.30
   fab_clk group: worst +8.40 ps (u_fill/stale[6]), the R channel's per-ID state now fed from the input register

.. code-block:: text

   global route, hold step:  worst slack min -70.68 before repair; 1,365 hold buffers; -42.07 after (both corners loaded)
                             worst slack max -192.81, tns max -57106.09; no overflow, 1,098,033 um

The hold step loads both corners, where the divided clocks' latencies mix (runs/top_clock_tree.rst), so its hold figure is not sign-off's, and its 1,365 buffers tripled the setup TNS.
Setup after global route is worse than on the earlier run below (-192.8 against -168.2 ps after the hold step) and than on the default top of the previous machine (-114.1 ps, runs/machine_rebuild.rst), and the tag pipeline's compare registers now lead.
Global route does not repeat exactly between runs (runs/machine_rebuild.rst), and this run also has the RTL change, so the two causes were not separated.

An earlier run of the same stages on the frozen RTL and the lane's first build (whose valid registers had no leaf) went through global route, in a scratch folder.
Its tree stage needed 1,474 fewer hold buffers; the R channel register's 263 flops, which now take the m_axi_r* inputs directly, account for part of the difference, and the rest was not traced:

.. code-block:: text

   tree stage:  worst slack max -63.63 (TNS -1.73 ns) after repair; 2,050 hold buffers, worst slack min -5.57 (frozen RTL)
   global route, setup step:  worst slack max -159.72, tns max -6780.68
     clone_1_u_queue0/g_entry[0].u_gate/u_icg/ENA  -159.72   (a gate the tree builder cloned far from its enable)
     u_tag_writer/u_tag_sram/u_macro/addr_in[0]    -116.59
     u_context_port/u_context_sram/u_macro/addr_in[2]  -92.48
   global route, hold step:   844 hold buffers; worst slack min -21.83 (both corners loaded); worst slack max -168.20, tns max -10374.12
   no overflow, 1,094,109 um

The misses at global route are the ones that the ECO rounds of the previous machine met (runs/top_eco_round3.rst): the cloned queue gates, and the tag and context SRAMs' addresses.

Not run
-------

* Detailed routing, the ECO rounds, sign-off and the final flat timing were not run on this top in this session. The database after global route (build/flow/bsm_top/5_1_grt.odb) is where the next run starts, if the build folder survives; ``make -C flow top-route`` continues from it.
* The segment report (``top-tree-segments``) only covers the tap tree, so this tree's segments were not printed.
