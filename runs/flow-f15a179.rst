Release 1.1 flow, run flow-f15a179
==================================

``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty build, in
a worktree of its own. Synthesis to detailed routing ran at commit 4302c09,
and the checkout was then moved to f15a179, where the ECO stage, the final
stage, the views and sign-off ran. Between the two commits only files of
the ECO stage, documents and ``signoff/pending`` changed, so the stamps of
the earlier stages, which hash their inputs by content, stayed valid. The
final stage was stopped by the end of a session and ran again from the ECO
database in the next one. The run is therefore not one commit from end to
end, and run flow-583ba27 repeats it at one commit (section "Repeat at one
commit" below).

``signoff run`` ended ``SIGNOFF PASS`` (27 checks passed; ``lock``,
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable, ``lock`` because the worktree had no lock beside it), and
every own check of ``make signoff`` passed: the floorplan and scan targets,
SLVT 14.6% of cells, the scan shift of all 16 chains, the four-state reset
check (``XPROP PASS``), the Gray-bus and clock reports, and the read-back of
the views (8 of 8 steps), so all 7 steps of ``make signoff`` passed.

``signoff run signoff/fsa.toml --release`` on the same final database, run
once detailed routing of the repeat below had ended (35 minutes), also
ended ``SIGNOFF PASS``: 29 checks passed, ``lock`` 3 of 3 (a link to the
lock was put beside the worktree by hand) and ``record`` 18 of 18 against
the figures that the recorded run wrote, with ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` not applicable. The one row of
``signoff/pending``, ``eco_hold_route``, is the project's own and did not
stop it.

Stage times: synthesis 3 minutes, floorplan and grid 1, placement 9, scan
1, clock tree 22, shift stage 11, global routing 22, detailed routing 133
(peak 36.3 GB), ECO hold step 11 (three extractions included), ECO swaps
10, final stage 8 (the rerun), views 12, and sign-off 35 minutes with the
own checks beside it.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0, flow-6f29234
     - flow-f15a179
     - Target of release 1.1
   * - Hold buffers by name (``make report_hold_buffers``)
     - 16,778
     - 2,120
     - at most 5,000
   * - Placed cells
     - 117,839
     - 103,229
     - below release 1.0
   * - Cell area
     - 15,927.8 um2
     - 14,864.9 um2
     - below release 1.0
   * - Wire length
     - 669,103 um
     - 664,438 um
     - below release 1.0
   * - Power at TT
     - 146.4 mW
     - 144.3 mW
     - below release 1.0
   * - Setup at SS, ``func``
     - +0.7 ps
     - +11.8 ps
     - at least +10 ps
   * - Setup at SS, ``shift``
     - +627.5 ps
     - +646.6 ps
     - at least +10 ps
   * - Hold, ``func``, SS / TT / FF
     - +21.2 / +17.5 / +11.8 ps
     - +12.0 / +8.8 / +2.3 ps
     - not negative
   * - Hold, ``shift``, SS / TT / FF
     - +21.2 / +17.6 / +11.9 ps
     - +9.8 / +8.8 / +2.3 ps
     - not negative
   * - Clock skew, worst domain and mode
     - 72.4 ps
     - 71.1 ps
     - at most 80 ps
   * - Port registers against their clock's mean
     - 24.9 ps
     - 21.5 ps
     - sign-off's bar (30 ps); plan 25 ps
   * - Clock-pin slew at TT
     - 39.1 ps
     - 38.8 ps
     - at most 60 ps
   * - Static IR drop, worst rail
     - 1.83%
     - 1.83%
     - at most 3%
   * - SLVT share (``make report_vt_mix``)
     - 12.8%
     - 14.6%
     - at most 35%
   * - Vias
     - 1,142,142
     - 1,082,643
     -
   * - Leakage power at TT
     - 2.86 mW
     - 2.86 mW
     -

Hold at FF is 2.3 ps in both modes, against 11.8 ps in release 1.0: the
routed hold step buffers only what is below zero, so the margin before
routing is what is left of it. The worst hold paths are below.

Hold buffers
------------

``make report_hold_buffers STAGE=6_final`` counts every hold buffer by name
on the final database, the stage databases beside it giving each buffer's
stage. The routed hold step found no endpoint below zero and added none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - flow-f15a179
   * - Tree stage (5 ps margin; 20 ps in 1.0)
     - 12,907
     - 1,153
   * - Shift stage (5 ps, ports 25 ps; 20 ps in 1.0)
     - 3,033
     - 513
   * - Global routing (10 ps, ports 25 ps; 20 ps in 1.0)
     - 838
     - 454
   * - Routed hold step (0 ps; none in 1.0)
     - -
     - 0
   * - Total
     - 16,778
     - 2,120

By path kind (each buffer counted once, for the endpoint with the least
hold slack among those it delays):

.. list-table::
   :header-rows: 1

   * - Path kind
     - Release 1.0
     - flow-f15a179
   * - Scan hop (endpoint ``SI``)
     - 12,735
     - 168
   * - Register to SRAM input
     - 1,851
     - 1,060
   * - Direct, register to register in one unit
     - 923
     - 270
   * - Through logic
     - 667
     - 168
   * - Input port to register
     - 469
     - 405
   * - Crossing or synchronizer
     - 127
     - 49
   * - Register to register in two units
     - 6
     - 0

Scan hops by clock relation, from ``make report_scan_hops`` (13,661 hops in
both runs; release 1.0 from the record "Scan hops, run flow-6f29234"). Worst
is the hold slack at FF in ``func`` on the flow's final extraction:

.. list-table::
   :header-rows: 1

   * - Relation
     - Hops, 1.0
     - Buffers, 1.0
     - Hops, 1.1
     - Buffers, 1.1
     - Worst, 1.1 (ps)
   * - Same leaf
     - 7,411
     - 5,042
     - 12,744
     - 0
     - 10.9
   * - Sibling leaves
     - 2,878
     - 2,797
     - 573
     - 43
     - 8.4
   * - 2 to 7 levels up
     - 2,153
     - 3,076
     - 280
     - 61
     - 2.7
   * - 8 to 10 levels up (across the trunk)
     - 1,187
     - 2,954
     - 32
     - 14
     - 15.5
   * - From or to a port
     - 32
     - 55
     - 32
     - 57
     - 13.3

The hold-buffer report gives the repaired scan endpoints level by level
(Endpoints counts the scan inputs with a hold buffer on their path, and
Buffers each buffer once, for the endpoint with the least hold slack; no
same-leaf hop has one in release 1.1):

Release 1.0 (flow-6f29234, 5_1_grt, which the ECO stage left unchanged)::

  Kind     Group            Endpoints  Buffers  Per path  Mean um  Max um  Clock ps Max clock
  scan     same leaf             4810     4432      1.05      1.4     8.6       0.4       2.3
  scan     sibling leaves        2494     2620      1.12      2.1    29.7       5.5      21.0
  scan     2 levels up           1110     1439      1.35      2.3    42.0       8.9      36.1
  scan     3 levels up            494      576      1.45      2.4    29.7       9.3      31.9
  scan     4 levels up            228      448      2.01      2.5    45.0      17.6      67.9
  scan     5 levels up            103      270      2.80      3.1    33.4      21.5      42.1
  scan     6 levels up             31       46      1.71     14.0    43.7      17.9      33.1
  scan     7 levels up             23       64      2.78      7.3    42.5      21.2      39.6
  scan     8 levels up            265      620      2.48      3.0    42.8      26.1      50.7
  scan     9 levels up            832     1976      2.52      3.0    56.0      26.1      70.8
  scan     10 levels up            67      190      2.84      3.5    43.8      29.9      55.1
  scan     from a port             13       54      2.31        -       -         -         -

Release 1.1 flow (flow-f15a179, 6_final)::

  Kind     Group            Endpoints  Buffers  Per path  Mean um  Max um  Clock ps Max clock
  scan     sibling leaves          43       41      1.00      3.8    13.9       8.4      17.0
  scan     2 levels up             14       17      1.21      6.9    21.3      16.7      35.1
  scan     3 levels up             13       12      1.08      7.5    21.9      15.1      24.4
  scan     4 levels up              7        8      1.29     11.7    37.4      19.1      38.2
  scan     5 levels up             12       14      1.17      7.5    15.4      19.2      29.7
  scan     6 levels up              3        5      1.67     22.0    38.3      26.8      28.3
  scan     7 levels up              2        2      1.00     14.1    16.8      24.1      24.5
  scan     8 levels up              6        8      1.33     28.4    75.5      32.9      53.6
  scan     9 levels up              2        6      3.00     12.2    13.5      44.5      49.6
  scan     from a port             13       55      3.54        -       -         -         -

175 hold buffers sit on hops in release 1.1 against 13,924. The report now
reads a SPEF before the constraints as well as after them, as sign-off
does, since the port delays count from the register nearest the clock's
mean arrival on the parasitics present when the constraints are read; read
after them only, the port hops of this run's final database read 15.9 ps
at FF instead of 13.3 ps, and the other hops the same. The scan hops'
hold slack at FF in ``func`` by stage (placement estimate before global
routing, global route estimate, then the final extraction; the histograms
are in the build's ``reports/scan_hops_*_func.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst (ps)
     - Below 10 ps
     - Below 16 ps
     - Below 20 ps
   * - Tree, placement estimate
     - 2.8
     - 55
     - 3,033
     - 8,764
   * - Shift, placement estimate
     - 5.3
     - 50
     - 3,014
     - 8,753
   * - Global route estimate
     - 10.0
     - 0
     - 2,442
     - 8,208
   * - Final, extracted
     - 2.7
     - 29
     - 3,581
     - 9,047

Margins and their measurements
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Measurement behind it
     - Worst hold after, this run
   * - Tree
     - 5 ps
     - Chains ordered by leaf: 8,158 of 13,645 scan inputs had 15 to 20 ps
       at FF on the tree stage database of flow-6f29234, which a 20 ps
       margin buffered
     - 3.4 ps (stage report, func)
   * - Shift
     - 5 ps; 25 ps on input port paths
     - Port paths lost about 16 ps from global route to extraction in run
       trial-3f88af3
     - 3.8 ps (stage report, shift)
   * - Global routing
     - 10 ps; 25 ps on input port paths
     - Register endpoints lost up to 6 ps from the global route estimate to
       the extraction in run trial-3f88af3
     - 9.7 ps (stage report)
   * - Routed hold step
     - 0 ps
     - Each buffer here costs a detailed route of the whole die
     - 2.3 ps at FF, 12.0 ps at SS (func), 4.1 ps at SS (shift), on the
       flow's extraction; sign-off 2.3 ps
   * - Routed setup step
     - 10 ps, aimed at 11
     - The release's target
     - +11.8 ps at SS (sign-off +11.8 ps)

ECO stage
---------

The flow's extraction of the routed database read +2.9 ps of setup at SS,
+12.0 ps of hold at SS and +2.3 ps at FF in ``func``. The routed hold step
found no endpoint below zero in either mode, made no swap, inserted no
buffer and started no router (``reports/eco_hold_func.txt`` and
``eco_hold_shift.txt``). The port step swapped one leaf buffer, the same
one as in release 1.0::

  Clock    Leaf buffer                              Before                   After                    Before ps  After ps
  clk_core clkbuf_2_3__f_u_lane3\/u_read.head_clk   BUFx24_ASAP7_75t_SL      BUFx24_ASAP7_75t_R            24.5      17.3
  swaps kept: setup 2.9 to 2.9 ps, hold 2.3 to 2.3 ps

The lane step swapped four cells of the scan clock's lane branches::

  Domain Corner    Core ps  Before ps   After ps
  lane0  SS          293.0      297.8      300.4
  lane1  SS          293.0      306.6      301.3
  lane2  SS          293.0      319.0      309.1
  lane3  SS          293.0      300.0      300.0

The setup step came last and took setup at SS from +2.9 to +11.8 ps with
eight same-width swaps from RVT to SLVT, in 26 s, hold unchanged::

  Corner Check   Before ps   After ps
  SS     setup         2.9       11.8
  SS     hold         12.0       12.0
  FF     hold          2.3        2.3

  Instance                                     Before                   After
  u_corr1/_11274_                              XNOR2x2_ASAP7_75t_R      XNOR2x2_ASAP7_75t_SL
  u_corr0/_13972_                              AO21x1_ASAP7_75t_R       AO21x1_ASAP7_75t_SL
  u_corr1/_11425_                              XNOR2x2_ASAP7_75t_R      XNOR2x2_ASAP7_75t_SL
  u_corr1/_13415_                              XNOR2x2_ASAP7_75t_R      XNOR2x2_ASAP7_75t_SL
  u_corr1/_13410_                              AND2x2_ASAP7_75t_R       AND2x2_ASAP7_75t_SL
  u_corr1/_13553_                              NOR3x1_ASAP7_75t_R       NOR3x1_ASAP7_75t_SL
  u_corr1/_12254_                              XNOR2x2_ASAP7_75t_R      XNOR2x2_ASAP7_75t_SL
  u_corr1/_19523_                              XNOR2x2_ASAP7_75t_R      XNOR2x2_ASAP7_75t_SL

Sign-off read the same worst setup (+11.8 ps) and hold (+2.3 ps) as the
flow's extraction.

Clock trees
-----------

The own clock report on the final SPEF (``make report_timing_own``; rows
``func`` at SS and FF, then ``shift`` at SS and FF)::

  Clock       Regs  Min ps Mean ps  Max ps   Skew SRAMs SRAM min SRAM max Ports Spread Plan  Floor  Verdict
  clk_core   13335   258.4   286.3   329.5   71.1    20    278.4    296.3   174   18.3 ok    ok     PASS
  clk_core   13335   170.9   195.7   221.0   50.0    20    190.8    207.6   174   21.3 ok    ok     PASS
  clk_scan   13671   265.0   293.2   336.1   71.1    24    285.0    315.1   325   18.0 ok    ok     PASS
  clk_scan   13671   175.2   199.8   225.3   50.0    24    192.9    211.9   325   21.5 ok    ok     PASS

The lane clocks have at most 18.7 ps of skew (``rclk3`` at FF) and 4.7 ps
of port-register spread. Against release 1.0, ``clk_core`` insertion fell
from 333.4 to 329.5 ps at SS and ``clk_scan`` from 339.9 to 336.1 ps, and
skew from 72.4 to 71.1 ps: insertion meets closure's aim of 330 ps in
``func``, not in ``shift``, and skew is 1.1 ps over its aim of 70 ps. The
moved leaf hangs on the nearest node of its tree, so the repair buffer
``wire15048`` of release 1.0 is gone; the latest register is now behind the
configuration registers' clock gate::

  Clock path of clk_core at u_cfg/freq[23]_reg/CLK, 329.5 ps
  clk_core                                             port                        0.0     0.0
  u_core_clkmux.u_ao22                                 AO22x2_ASAP7_75t_SL        43.5    43.5
  clkbuf_0_clk                                         BUFx24_ASAP7_75t_SL        72.8    29.3
  clkbuf_1_1_0_clk                                     BUFx16f_ASAP7_75t_SL      102.3    29.4
  delaybuf_8_clk_core                                  BUFx24_ASAP7_75t_SL       131.8    29.5
  max_length3316                                       BUFx4f_ASAP7_75t_SL       159.9    28.0
  clkbuf_leaf_11_clk                                   BUFx16f_ASAP7_75t_SL      197.5    37.7
  u_cfg/delaybuf_1_clk_core                            BUFx24_ASAP7_75t_SL       225.5    27.9
  u_cfg/u_register_gate.u_cell                         ICGx1_ASAP7_75t_SL        251.5    26.0
  clkbuf_0_u_cfg/register_clk                          BUFx24_ASAP7_75t_SL       276.2    24.7
  clkbuf_1_1__f_u_cfg/register_clk                     BUFx24_ASAP7_75t_SL       300.5    24.3
  clkbuf_leaf_7_u_cfg/register_clk                     BUFx16f_ASAP7_75t_SL      324.2    23.7
  u_cfg/freq[23]_reg/CLK                               pin                       329.5     5.3

The full report is ``runs/clock-trees-flow-f15a179.txt``.

Gray buses
----------

The own Gray-bus report on the final SPEF passes all 8 buses at SS and FF.
Worst skew 33.0 ps and delay 182.8 ps at SS (release 1.0: 26.6 and
233.4 ps), against 150 and 800 ps. The full report is
``runs/gray-buses-flow-f15a179.txt``.

Worst paths at sign-off
-----------------------

``make report_worst_paths`` times sign-off's copy of the final layout with
sign-off's extraction of each corner, one corner a session, the mode's
constraints read as sign-off reads them (parasitics before and after the
constraints, sign-off's copies of the sequential libraries), and lists the
ten worst setup paths at SS and the ten worst hold paths at FF of each
mode. Its worst figures equal sign-off's (setup +11.8 ps, hold +2.3 ps).
The summaries follow; ``runs/worst-paths-flow-f15a179.txt`` gives every path
with its cells, delays and clock arrivals.

In ``func`` the ten worst setup paths all run from
``u_corr1/replay_word[0]_reg`` through the XNOR and popcount logic of
correlator 1 into its partial sums, the same structure as release 1.0's
worst path in correlator 3 (+0.7 ps there). In ``shift`` the worst max
checks are the reset inputs' 800 ps max delays. The worst hold path at FF
in both modes (+2.3 ps) is a two-cell path between the interpolator's
history registers whose capture clock arrives 43.7 ps after the launch
clock: the two registers hang on leaves ``clkbuf_leaf_22_clk_regs`` and
``clkbuf_leaf_21_clk_regs``, which meet four levels up the tree, and the
capture leaf's buffer alone takes 48.6 ps. The worst hold paths of release 1.0, by the same
report, were +11.8 ps (``func``) and +11.9 ps (``shift``), and its worst
setup path +0.7 ps.

The worst hold path read +10.7 ps on the global route estimate of
``5_1_grt.odb`` (a session with the FF corner alone, as sign-off times it),
so it lost 8.4 ps from global routing to sign-off's extraction. Its launch
clock arrived 25.6 ps earlier and its capture clock 21.4 ps earlier, which
widened the skew by 4.2 ps; the clock reconvergence credit fell by 1.2 ps,
and the data path (clock to QN and one inverter) became 2.9 ps faster. The
10 ps margin at global routing carried it with 2.3 ps left, which is why
the routed hold step had nothing to mend.

Worst setup paths, ``func`` at SS::

  #      Slack  Start                                            End                                              Clocks            Cells   Arrival
  1       11.8  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[189]_reg/D               clk_core>clk_core    18    1107.1
  2       12.2  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[53]_reg/D                clk_core>clk_core    18    1110.4
  3       12.4  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[13]_reg/D                clk_core>clk_core    17    1095.8
  4       12.4  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[157]_reg/D               clk_core>clk_core    17    1107.4
  5       13.4  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[108]_reg/D               clk_core>clk_core    18    1110.6
  6       13.6  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[60]_reg/D                clk_core>clk_core    18    1103.6
  7       14.1  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[101]_reg/D               clk_core>clk_core    18    1102.3
  8       14.8  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[236]_reg/D               clk_core>clk_core    18    1096.8
  9       14.8  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[140]_reg/D               clk_core>clk_core    19    1109.3
  10      15.1  u_corr1/replay_word[0]_reg/QN                    u_corr1/u_array.partial[141]_reg/D               clk_core>clk_core    17    1099.2

Worst hold paths, ``func`` at FF::

  #      Slack  Start                                            End                                              Clocks            Cells   Arrival
  1        2.3  u_interp0/history[0][488]_reg/QN                 u_interp0/history[0][516]_reg/D                  clk_core>clk_core     3     232.8
  2        2.7  u_loop/g_bank[1].u_bank.waiting_estimate[7]_reg/QN u_loop/g_bank[2].u_bank.error_integral[14]_reg/SI clk_core>clk_core     2     219.9
  3        3.8  u_cfg/coef_wdata[60]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[60]               clk_core>clk_core     4     263.1
  4        4.1  u_cfg/coef_wdata[58]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[58]               clk_core>clk_core     4     263.4
  5        4.2  u_corr0/found_tag[6]_reg/QN                      u_corr0/best_base[6]_reg/D                       clk_core>clk_core     3     220.8
  6        4.4  u_corr0/peak_low[5]_reg/QN                       u_corr0/best_low[5]_reg/D                        clk_core>clk_core     3     219.4
  7        4.6  u_corr0/peak_high[0]_reg/QN                      u_corr0/best_high[0]_reg/D                       clk_core>clk_core     3     223.1
  8        4.7  u_cfg/coef_wdata[59]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[59]               clk_core>clk_core     4     264.0
  9        5.0  u_corr2/counts[34]_reg/QN                        u_corr2/u_array.partial[74]_reg/SI               clk_core>clk_core     2     215.7
  10       5.2  u_cfg/coef_wdata[55]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[55]               clk_core>clk_core     4     264.5

Worst setup paths, ``shift`` at SS::

  #      Slack  Start                                            End                                              Clocks            Cells   Arrival
  1      646.6  rst_n                                            u_lane0/u_write_core_rst.meta_reg/RESETN         clk_scan>clk_scan     4     175.1
  2      646.7  rst_n                                            u_lane0/u_write_core_rst.hold_reg/RESETN         clk_scan>clk_scan     4     175.1
  3      648.3  rst_n                                            u_core_rst.meta_reg/RESETN                       clk_scan>clk_scan     4     175.1
  4      648.3  rst_n                                            u_core_rst.hold_reg/RESETN                       clk_scan>clk_scan     4     175.1
  5      693.2  rst_n                                            u_lane1/u_write_core_rst.hold_reg/RESETN         clk_scan>clk_scan     3     127.9
  6      693.4  rst_n                                            u_lane1/u_write_core_rst.meta_reg/RESETN         clk_scan>clk_scan     3     127.8
  7      739.1  rst_n                                            u_lane3/u_write_core_rst.meta_reg/RESETN         clk_scan>clk_scan     2      81.6
  8      739.1  rst_n                                            u_lane3/u_write_core_rst.hold_reg/RESETN         clk_scan>clk_scan     2      81.6
  9      739.5  rst_n                                            u_lane2/u_write_core_rst.hold_reg/RESETN         clk_scan>clk_scan     2      81.5
  10     739.5  rst_n                                            u_lane2/u_write_core_rst.meta_reg/RESETN         clk_scan>clk_scan     2      81.4

Worst hold paths, ``shift`` at FF::

  #      Slack  Start                                            End                                              Clocks            Cells   Arrival
  1        2.3  u_interp0/history[0][488]_reg/QN                 u_interp0/history[0][516]_reg/D                  clk_scan>clk_scan     3     236.7
  2        2.7  u_loop/g_bank[1].u_bank.waiting_estimate[7]_reg/QN u_loop/g_bank[2].u_bank.error_integral[14]_reg/SI clk_scan>clk_scan     2     223.7
  3        3.7  u_lane3/read_gray[1]_reg/QN                      u_lane3/u_read_gray_sync.stage1[1]_reg/D         clk_scan>clk_scan     4     233.4
  4        3.9  u_cfg/coef_wdata[60]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[60]               clk_scan>clk_scan     4     266.9
  5        4.2  u_cfg/coef_wdata[58]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[58]               clk_scan>clk_scan     4     267.2
  6        4.2  u_corr0/found_tag[6]_reg/QN                      u_corr0/best_base[6]_reg/D                       clk_scan>clk_scan     3     224.7
  7        4.4  u_corr0/peak_low[5]_reg/QN                       u_corr0/best_low[5]_reg/D                        clk_scan>clk_scan     3     223.3
  8        4.6  u_corr0/peak_high[0]_reg/QN                      u_corr0/best_high[0]_reg/D                       clk_scan>clk_scan     3     227.0
  9        4.7  u_cfg/coef_wdata[59]_reg/QN                      u_interp1/u_coef.u_macro/wd_in[59]               clk_scan>clk_scan     4     267.8
  10       5.0  u_corr2/counts[34]_reg/QN                        u_corr2/u_array.partial[74]_reg/SI               clk_scan>clk_scan     2     219.6

Layout
------

``runs/final.png`` shows the routed layout with its signal wiring and
``runs/final_units.png`` the cells coloured by unit, both from this run's
final stage. The floorplan is release 1.0's: the lane slices in green,
yellow, cyan and pink, their SRAMs along the north and south edges, and
the loop, configuration and sequencing logic in orange in the middle.

Stages
------

``runs/flow-f15a179-stages.rst`` is the stage table of ``make run_table``.
Global routing ended at -13.9 ps of setup at SS on its estimate, as in the
trial, and the detailed-routed extraction at +2.9 ps before the setup step
and +11.8 ps after it.

Repeat at one commit
--------------------

Run flow-583ba27 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from
an empty build with every stage at commit 583ba27, in a worktree of its
own (/var/cache/fsa-rel2), whose flow files equal f15a179's. It started at
04:47 and reached sign-off at 09:04: synthesis 2 minutes, placement 7, clock
tree 28, shift stage 11, global routing 19, detailed routing 142 (133 in the router, peak
36.3 GB, 0 violations), ECO stage 27, final stage 8 and views 12, part of
it beside the other run's release check.

Every stage database from the global routing one to the final one
(``5_1_grt``, ``5_2_route``, ``5_3_eco_hold``, ``5_3_eco_func``,
``5_3_eco_shift``, ``5_3_eco``, ``6_final``), the final DEF and netlist are
byte for byte those of run flow-f15a179, as are ``4_1_cts`` and
``4_2_shift``. The SPEF files differ only in their date line and the GDS
only in the cells' time stamps (1,374 bytes of 150.7 MB, same size).
``3_place.odb`` and ``3_scan.odb`` differ in bytes while the tree stage's
database made from them is the same. Every figure of this record is
therefore that of run flow-583ba27 too.

Its ``make signoff SIGNOFF_ARGS=--record`` ended ``SIGNOFF PASS`` at 09:38
with 28 checks passed (``lock`` 3 of 3) and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable, and every
own step passing; the ``runs/signoff.csv`` it wrote equals the one of run
flow-f15a179. Its sign-off figures equal this run's apart from the
simulation time. Its first ``--release`` check, started beside that
sign-off, was stopped by the kernel for want of memory at 09:13; the second
started at 09:38 and had not ended when the machine was shut down, so its
verdict is unknown and the run's build was lost with the machine. Run
flow-7bdfe99 repeated both in one build, in /var/cache/fsa-rel3 with every
stage at commit 7bdfe99 (flow files equal to 583ba27's) and 8 threads, with
nothing beside it. ``make signoff SIGNOFF_ARGS=--record`` ran from 14:12 to
16:31: synthesis 1 minute, floorplan and grid 1, placement 6, clock tree
15, shift stage 6, global routing 10, detailed routing 58 (54 in the
router, peak 36.2 GB, 0 violations), ECO stage 12, final stage 2, views 8,
sign-off 20. It ended ``SIGNOFF PASS`` with 28 checks passed (``lock`` 3 of
3) and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable, every own step passing (7 of 7, views 8 of 8),
and left ``runs/signoff.csv`` unchanged. ``signoff run signoff/fsa.toml
--release`` on the same database, 16:32 to 16:52, ended ``SIGNOFF PASS``:
29 checks passed, ``record`` 18 of 18, with ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` not applicable. Its stage table
(``runs/flow-7bdfe99-stages.rst``), clock and Gray-bus reports and layout
pictures equal this run's byte for byte, and ``make report_hold_buffers
STAGE=6_final`` counts the same 2,120 hold buffers. Its chain listing,
written by the tree stage (``flow/lib/chains.tcl``) and read by ``make
check_scan``, is ``runs/scan-chains-flow-7bdfe99.txt``; it carries no
header, since ``make check_scan`` fails on any line that is not a chain or
a flop. Run flow-7bdfe99 is release 1.1.

What failed or went unchecked
-----------------------------

- The ``--release`` check of run flow-583ba27 was lost with its machine;
  run flow-7bdfe99 made the build and the check at one commit.

- The routed hold step's incremental detailed route did not run, since the
  step had nothing to buffer. It has not converged in any attempt on run
  trial-3f88af3 (``eco_hold_route`` in ``signoff/pending``).
- Hold at FF is 2.3 ps in both modes. The margins before routing carried
  the routing loss of this run, but with less to spare than release 1.0's
  11.8 ps.
- Insertion of ``clk_scan`` (336.1 ps) is over closure's aim of 330 ps and
  skew (71.1 ps) over its aim of 70 ps; both meet the targets (350 and
  80 ps).
