Repair buffers in the routed levels
===================================

A routed slice of release 1.0 holds 67,267 placed instances where the plan
estimated 62,000, and the plan puts the difference down to the 75 ps
transition limit on the 512-bit row, the forwarding selects and the memory
hold buffers. Before we spend effort on area we wanted to know which repair
step added the buffers and on which nets, so every buffer that repair added
to the routed slice and top was traced back.

The figures come from the build of release 1.0 (commit 0120f7c), read with
``make report-repair-buffers`` (``scripts/repair_buffers.tcl`` and
``scripts/repair_buffers.py``). The target only reads the stage databases
and logs of that build, so nothing was rebuilt. The release 1.1 figures
follow in their own section, from the release run's build.

Method
------

Each stage of the flow saves a database, so a buffer belongs to the stage
whose database holds it first. Within a stage the buffers are numbered in
the order they were made, and the log gives the count of each repair step
in the order the steps ran, so the stage's new buffers are split among its
steps in that order. Electrical repair and hold repair log their exact
counts, and the databases matched them. Setup repair may take out some of
its own buffers before the stage ends, so it can leave fewer than it logs.
The first 20 digits of each database's checksum, which the flow writes at
the end of the log, tie every log to the database that was read.

An electrical buffer is counted under fanout when its tree drives more than
24 loads, the fanout limit, since such a net must be split whatever its
slew. All other electrical buffers mended a transition (a few a load or a
long wire, as the logs' counts show).

For the nets, each buffer tree is followed up to its head. A tree goes by
the register group, port or macro pin that drives its head, or, when
unnamed logic drives it, by the register group that the logic feeds most
(ties go to the first name in order). A buffer whose loads are mostly
memory or slice pins goes by those pins. The groups are then gathered into
classes, with the row registers (``u_bitmap.s2_row``, ``s3_ordered``,
``s3_marked``, ``s4_marked``) as the 512-bit row. A net inside the rotate
network therefore counts under the row register that it feeds
(``logic to u_bitmap.s3_ordered``), and the rotate amounts class holds only
the trees of ``rotate_copy`` and the ``s*_rotate`` registers themselves.

Slice
-----

=================  ============================  ================================  ============  ======  ========  ===============
Stage              Step                          Log                               New in stage  Routed  Area um2  Names
=================  ============================  ================================  ============  ======  ========  ===============
3_3_place_gp       electrical, global placement  1,300.8 um2 of buffers and sizes  17,728        14,831  1,097.7   rebuffer 14,831
3_4_place_resized  electrical                    875 inserted (307 slew)           875           710     76.5      load_slew 710
4_1_cts            setup                         4,402 inserted, 2,586 removed     4,236         4,221   270.4     rebuffer 4,221
4_1_cts            hold                          888 inserted                      888           888     67.5      hold 888
5_1_grt            electrical                    343 inserted (103 slew)           343           343     33.4      load_slew 343
5_1_grt            setup                         5 inserted                        5             5       0.4       load_slew 5
5_1_grt            hold                          591 inserted                      591           591     44.6      hold 591
5_2_route          routed ECO                    -                                 0             0       0.0
=================  ============================  ================================  ============  ======  ========  ===============

=================================  ======  ==========  =====  =====  ======  ========  ========  ===========================================================================================================
Class                              fanout  transition  setup  hold   All     rebuffer  Area um2  Largest net groups
=================================  ======  ==========  =====  =====  ======  ========  ========  ===========================================================================================================
512-bit row                        734     4,675       1,203  173    6,785   6,485     500.4     logic to u_bitmap.s3_ordered 1,672, logic to u_bitmap.s3_marked 1,370, logic to u_bitmap.s2_row 1,111
memory inputs                      0       2,405       569    520    3,494   2,164     291.6     to fakeram_256x128/wd_in 2,580, to fakeram_256x64/wd_in 289, to fakeram_256x128/addr_in 239
rest of u_bitmap                   85      2,613       228    135    3,061   2,906     180.8     logic to u_bitmap.s4_position 970, logic to u_bitmap.s3_drop_part 854, logic to u_bitmap.s3_group_count 434
rest of u_issue                    375     1,298       539    83     2,295   2,197     167.2     logic to u_issue.owed 262, u_issue.owed 245, u_issue.anchored 223
rest of u_output                   259     599         840    76     1,774   1,664     109.5     logic to u_output.request_entry 492, logic to u_output.update_entry 432, u_output.request_entry 285
rest of u_flow                     23      720         230    29     1,002   953       60.4      logic to u_flow.s4_dropped 306, u_flow.s4_base 82, logic to u_flow.s4_settled 52
scan enable                        833     0           108    1      942     936       105.4     port scan_en 942
rotate amounts                     389     204         178    38     809     765       65.8      u_bitmap.rotate_copy 710, logic to u_bitmap.rotate_copy 54, logic to u_bitmap.s2_rotate 24
rest of u_ingress                  52      296         211    25     584     558       41.7      logic to u_ingress.slot_word 369, u_ingress.slot_word 69, logic to u_ingress.s0_flow_copy 32
ports                              0       69          22     391    482     85        38.0      port op_data 238, port cfg_min_window 43, logic to port upd_data 39
forwarding selects                 11      92          37     2      142     135       12.2      logic to u_flow.select_memory 72, u_bitmap.select_forward 21, u_bitmap.select_memory 14
rest of the level's own registers  1       48          20     3      72      68        5.4       time_now 23, min_window 19, sweep_bit 8
reset                              35      2           25     0      62      62        6.0       rst 59, port rst_core 2, logic to rst 1
rest of u_counters                 0       30          15     3      48      45        2.7       u_counters.dropped_count 16, logic to u_counters.stale_count 13, logic to u_counters.dropped_count 11
memory outputs                     0       36          1      0      37      29        3.5       from fakeram_256x64/rd_out 36, from fakeram7_256x32/rd_out 1
all                                2,797   13,087      4,226  1,479  21,589  19,052    1,590.5
=================================  ======  ==========  =====  =====  ======  ========  ========  ===========================================================================================================

* hold: 1,479 instances (2.2% of 67,267 placed), 112.1 um2 (1.4% of 8,065.1 um2 of cells and taps); hold 1,479
* load_slew: 1,058 instances (1.6% of 67,267 placed), 110.3 um2 (1.4% of 8,065.1 um2 of cells and taps); fanout 12, transition 1,041, setup 5
* rebuffer: 19,052 instances (28.3% of 67,267 placed), 1,368.1 um2 (17.0% of 8,065.1 um2 of cells and taps); fanout 2,785, transition 12,046, setup 4,221
* all repair buffers: 21,589 instances (32.1% of 67,267 placed), 1,590.5 um2 (19.7% of 8,065.1 um2 of cells and taps)

Top
---

=======================  ============================  ====================================================  ============  ======  ========  ==============
Stage                    Step                          Log                                                   New in stage  Routed  Area um2  Names
=======================  ============================  ====================================================  ============  ======  ========  ==============
3_3_place_gp             electrical, global placement  1,098.1 um2 of buffers and sizes                      10,980        9,752   941.0     rebuffer 9,752
3_4_place_resized        electrical                    979 inserted (319 slew, 3 capacitance, 8 long wires)  979           934     87.5      load_slew 934
3_6_place_repair_timing  setup                         943 inserted, 1,255 removed                           941           938     78.3      rebuffer 938
4_1_cts                  hold                          726 inserted                                          726           726     62.7      hold 726
5_1_grt                  hold                          1,778 inserted                                        1,778         1,778   140.0     hold 1,778
5_2_route                routed ECO                    -                                                     0             0       0.0
=======================  ============================  ====================================================  ============  ======  ========  ==============

=======================  ======  ==========  =====  =====  ======  ========  ========  =================================================================================================================================
Class                    fanout  transition  setup  hold   All     rebuffer  Area um2  Largest net groups
=======================  ======  ==========  =====  =====  ======  ========  ========  =================================================================================================================================
rest of g_strip          414     2,746       453    722    4,335   3,208     386.3     g_strip.u_strip.u_request_fifo.entries 783, logic to g_strip.u_strip.slice_op_data 749, g_strip.u_strip.u_update_fifo.entries 736
slice outputs            0       2,612       49     4      2,665   2,376     260.3     from cre_slice/upd_data 1,530, from cre_slice/req_data 1,070, from cre_slice/scan_out 23
rest of u_input_stage    78      20          6      1,197  1,301   88        104.3     logic to u_input_stage.entries 1,081, u_input_stage.entries 214, u_input_stage.read_pointer 2
scan enable              955     0           185    9      1,149   1,116     118.5     port scan_en 1,149
rest of u_merge_w        17      655         76     6      754     710       68.7      logic to u_merge_w.out_data 738, u_merge_w.out_data 7, u_merge_w.u_arbiter.above_last 4
memory inputs            0       571         44     98     713     596       70.4      to fakeregfile_128x64/wdata_in 587, to fakeregfile_128x64/raddr_in 40, to fakeregfile_128x64/waddr_in 32
slice inputs             1       510         9      0      520     510       48.9      to cre_slice/op_data 284, to cre_slice/cfg_min_window 60, to cre_slice/cfg_init_window 53
ports                    0       204         14     272    490     174       43.7      port ntf_data 341, logic to port wnd_data 42, port scan_in 38
rest of u_spill_a        33      297         26     16     372     355       37.5      u_spill_a.head 240, logic to u_spill_a.head 91, u_spill_a.stored 8
rest of u_spill_b        39      197         12     19     267     245       24.8      logic to u_spill_b.head 131, u_spill_b.head 103, logic to u_spill_b.read_pointer 7
rest of u_merge_a        135     60          16     22     233     202       23.3      logic to u_merge_a.out_data 206, u_merge_a.out_data 24, logic to u_merge_a.out_valid 1
rest of u_classifier     67      147         11     7      232     210       23.8      logic to u_classifier.operation 132, logic to u_classifier.write_value 58, logic to u_classifier.address 13
rest of u_config         21      181         8      11     221     200       19.2      u_config.responses 70, logic to u_config.responses 67, logic to u_config.init_window 16
rest of u_merge_b        137     49          2      16     204     185       19.5      logic to u_merge_b.out_data 147, logic to u_merge_b.u_arbiter.above_last 39, u_merge_b.out_data 14
rest of u_rtx_port       13      59          3      42     117     73        10.4      logic to u_rtx_port.port_data 53, logic to u_rtx_port.credits 31, logic to u_rtx_port.credit_available 12
rest of u_spill_w        44      54          4      15     117     94        11.7      logic to u_spill_w.head 69, logic to u_spill_w.write_pointer 11, logic to u_spill_w.head_count 8
rest of u_time_base      3       89          11     4      107     88        8.7       u_time_base.time_now 29, u_time_base.count 26, logic to u_time_base.gray_accepted 10
rest of u_wnd_port       11      47          3      34     95      57        7.9       logic to u_wnd_port.port_data 35, logic to u_wnd_port.credits 29, logic to u_wnd_port.credit_available 13
rest of u_dispatch       0       85          1      2      88      79        6.7       u_dispatch.op_data 27, u_dispatch.credits 22, logic to u_dispatch.credits 19
reset                    62      22          2      1      87      81        9.4       u_core_reset.reset 64, logic to u_core_reset.delayed 13, u_core_reset.u_sync.data_out 5
rest of u_final_arbiter  25      26          3      7      61      43        5.6       logic to u_final_arbiter.out_data 27, u_final_arbiter.out_data 21, logic to u_final_arbiter.u_arbiter.above_last 12
all                      2,055   8,631       938    2,504  14,128  10,690    1,309.5
=======================  ======  ==========  =====  =====  ======  ========  ========  =================================================================================================================================

* hold: 2,504 instances (6.6% of 37,914 placed), 202.7 um2 (3.7% of 5,527.2 um2 of cells and taps); hold 2,504
* load_slew: 934 instances (2.5% of 37,914 placed), 87.5 um2 (1.6% of 5,527.2 um2 of cells and taps); fanout 35, transition 899
* rebuffer: 10,690 instances (28.2% of 37,914 placed), 1,019.3 um2 (18.4% of 5,527.2 um2 of cells and taps); fanout 2,020, transition 7,732, setup 938
* all repair buffers: 14,128 instances (37.3% of 37,914 placed), 1,309.5 um2 (23.7% of 5,527.2 um2 of cells and taps)

What dominates
--------------

In both levels most repair buffers come from the electrical repair that
timing-driven global placement runs on estimated wires: 14,831 of the
slice's 19,052 ``rebuffer`` instances and 9,752 of the top's 10,690. The
later steps add far fewer. Setup repair after the tree left 4,221 in the
slice, hold repair 1,479, and the routed ECO added none. Most of the
electrical buffers sit on trees of 24 loads or fewer (13,087 of 15,884 in
the slice), so it is the 75 ps transition limit that places them, not the
fanout limit.

In the slice the plan is right about the row and wrong about the rest of
its list. The 512-bit row takes 6,785 buffers on its way through merge,
rotate and mark into ``s2_row``, ``s3_ordered`` and ``s3_marked``, and
another 2,580 carry its write data to the ``wd_in`` pins of the four bitmap
memories. Together that is 9,365 buffers, 43% of the slice's repair
buffers. The find-first-set extraction and the drop and group counts add
3,061 more. The forwarding selects take only 142, because the 43 copies of
each select keep every copy's fanout small. The rotate amounts take 809, and
710 of them sit on the ``rotate_copy`` registers. Memory hold buffers are
520 of the 1,479 hold buffers, where the plan had estimated 810 memory
inputs x 5. Scan enable takes 942, nearly all for its fanout.

At the top, 4,335 buffers sit in the strip (the request and update FIFO
entries and the operation buses to the slices) and 2,665 on the slices'
``upd_data`` and ``req_data`` outputs on their way down to the strip. Hold
repair gives 2,504, of which 1,197 pad the input stage's entries and 272 the
``ntf_data`` port. Scan enable takes 1,149.

An area job should therefore start with the transition buffering of the row
logic and of the bitmap write data in the slice, and of the slice result
buses at the top.

Checks
------

The electrical and hold counts of every stage equal the logs' summaries
(slice 875, 343, 888 and 591; top 979, 726 and 1,778). Setup repair left
4,236 of the 4,402 buffers it logged after the slice's tree, and 941 of
943 in the top's placement. Every log's database checksum matched the
database read. A run with the slice's ``4_1_cts.odb`` moved aside stopped
(make exit 2)::

    FAIL repair buffers: cannot read .../cre_slice/results/asap7/cre_slice/base/4_1_cts.odb,
    see .../build/repair_buffers/cre_slice/4_1_cts.log

and a log with a hold count edited from 1,778 to 1,770 stopped with
``5_1_grt: 8 new buffers (first hold18764) that no repair summary accounts
for``.

Release 1.1
-----------

The same report on the build of the 1.1 release run (``make
report-repair-buffers``, commit 4e1ed47), with clock gating in both levels.
In the slice the repair buffers went from 21,589 to 23,443 (1,590.5 to
1,785.4 um2) and at the top from 14,128 to 13,219. The slice's global
placement left fewer (11,777 against 14,831 in the routed slice), setup
repair more (7,326 against 4,226), and hold buffers rose from 1,479 to 3,429, of which 1,089 are on the
bitmap memories' inputs and 628 on the 512-bit row. The row and its memory
write data still hold about 45% of the slice's repair buffers, and the
forwarding selects 122.

Slice
~~~~~

=======================  ============================  ================================  ============  ======  ========  ===============
Stage                    Step                          Log                               New in stage  Routed  Area um2  Names
=======================  ============================  ================================  ============  ======  ========  ===============
2_1_floorplan            setup                         341 inserted, 286 removed         341           39      2.9       rebuffer 39
3_3_place_gp             electrical, global placement  1,224.6 um2 of buffers and sizes  17,294        11,777  909.3     rebuffer 11,777
3_4_place_resized        electrical                    832 inserted (339 slew)           832           599     57.8      load_slew 599
3_6_place_repair_timing  setup                         6,709 inserted, 6,083 removed     6,239         5,806   432.7     rebuffer 5,806
4_1_cts                  setup                         1,675 inserted, 960 removed       1,542         1,476   88.7      rebuffer 1,476
4_1_cts                  hold                          2,122 inserted                    2,122         2,122   165.2     hold 2,122
5_1_grt                  electrical                    312 inserted (86 slew)            312           312     28.6      load_slew 312
5_1_grt                  setup                         10 inserted                       5             5       0.4       load_slew 5
5_1_grt                  hold                          1,307 inserted                    1,307         1,307   99.7      hold 1,307
5_2_route                routed ECO                    -                                 0             0       0.0
=======================  ============================  ================================  ============  ======  ========  ===============

=================================  ======  ==========  =====  =====  ======  ========  ========  ==================================================================================================================
Class                              fanout  transition  setup  hold   All     rebuffer  Area um2  Largest net groups
=================================  ======  ==========  =====  =====  ======  ========  ========  ==================================================================================================================
512-bit row                        721     3,795       1,684  628    6,828   6,086     517.1     logic to u_bitmap.s3_ordered 1,855, logic to u_bitmap.s3_marked 1,387, u_bitmap.s2_row 1,149
rest of u_bitmap                   553     1,804       1,310  335    4,002   3,641     278.4     logic to u_bitmap.s4_position 1,019, u_bitmap.g_rotate_copy.copy 1,014, logic to u_bitmap.s3_drop_part 716
memory inputs                      0       1,861       704    1,089  3,654   1,864     325.7     to fakeram_256x128/wd_in 2,770, to fakeram_256x64/wd_in 259, to fakeram_256x128/addr_in 207
rest of u_issue                    293     1,080       930    234    2,537   2,291     176.2     logic to u_issue.anchored 420, logic to u_issue.owed 355, u_issue.anchored 292
scan enable                        883     0           998    3      1,884   1,878     152.8     port scan_en 1,884
rest of u_output                   114     290         726    223    1,353   1,115     93.1      u_output.g_request_entry.entry 266, u_output.g_update_entry.entry 249, logic to u_output.g_request_entry.entry 207
rest of u_flow                     69      458         549    248    1,324   1,054     90.2      logic to u_flow.s4_dropped 307, u_flow.s4_base 119, logic to u_flow.s3_last_cut 60
rest of u_ingress                  54      284         178    231    747     505       58.4      logic to u_ingress.g_slot.word 359, u_ingress.g_slot.word 153, u_ingress.s0_flow_copy 55
ports                              0       58          53     376    487     107       40.8      port op_data 166, port now_time 122, port cfg_min_window 53
reset                              203     0           45     1      249     248       25.3      rst 246, port rst_core 3
forwarding selects                 12      35          42     33     122     86        9.3       u_bitmap.select_memory 34, u_bitmap.select_forward 33, logic to u_flow.select_forward 18
rest of u_counters                 0       38          48     10     96      86        5.3       u_counters.stale_count 30, u_counters.dropped_count 29, logic to u_counters.dropped_count 25
rest of the level's own registers  1       49          26     7      83      73        5.8       time_now 32, min_window 12, init_window 9
rotate amounts                     5       8           20     11     44      33        3.3       u_bitmap.s4_rotate 22, logic to u_bitmap.s2_rotate 8, logic to u_bitmap.s4_rotate 6
memory outputs                     0       20          13     0      33      31        3.5       from fakeram_256x64/rd_out 33
all                                2,908   9,780       7,326  3,429  23,443  19,098    1,785.4
=================================  ======  ==========  =====  =====  ======  ========  ========  ==================================================================================================================

- hold: 3,429 instances (5.1% of 66,867 placed), 265.0 um2 (3.2% of 8,216.2 um2 of cells and taps); hold 3,429
- load_slew: 916 instances (1.4% of 66,867 placed), 86.7 um2 (1.1% of 8,216.2 um2 of cells and taps); fanout 14, transition 897, setup 5
- rebuffer: 19,098 instances (28.6% of 66,867 placed), 1,433.7 um2 (17.4% of 8,216.2 um2 of cells and taps); fanout 2,894, transition 8,883, setup 7,321
- all repair buffers: 23,443 instances (35.1% of 66,867 placed), 1,785.4 um2 (21.7% of 8,216.2 um2 of cells and taps)

Top
~~~

=================  ============================  ====================================================  ============  ======  ========  ==============
Stage              Step                          Log                                                   New in stage  Routed  Area um2  Names
=================  ============================  ====================================================  ============  ======  ========  ==============
3_3_place_gp       electrical, global placement  928.8 um2 of buffers and sizes                        9,225         9,225   1,058.8   rebuffer 9,225
3_4_place_resized  electrical                    924 inserted (375 slew, 2 capacitance, 7 long wires)  924           924     106.3     load_slew 924
4_1_cts            hold                          1,483 inserted                                        1,483         1,483   123.0     hold 1,483
5_1_grt            electrical                    49 inserted (4 slew)                                  49            49      4.5       load_slew 49
5_1_grt            hold                          1,538 inserted                                        1,538         1,538   124.4     hold 1,538
5_2_route          routed ECO                    -                                                     0             0       0.0
=================  ============================  ====================================================  ============  ======  ========  ==============

=================================  ======  ==========  =====  ======  ========  ========  =============================================================================================================================================
Class                              fanout  transition  hold   All     rebuffer  Area um2  Largest net groups
=================================  ======  ==========  =====  ======  ========  ========  =============================================================================================================================================
rest of g_strip                    36      2,167       1,366  3,569   1,867     345.9     g_strip.u_strip.u_update_fifo.g_entry.entry 882, logic to g_strip.u_strip.slice_op_data 811, g_strip.u_strip.u_request_fifo.g_entry.entry 537
slice outputs                      0       2,942       457    3,399   2,594     408.2     from cre_slice/upd_data 1,848, from cre_slice/req_data 1,469, from cre_slice/scan_out 30
scan enable                        867     0           0      867     848       122.5     port scan_en 867
memory inputs                      0       514         258    772     500       74.8      to fakeregfile_128x64/wdata_in 639, to fakeregfile_128x64/raddr_in 47, to fakeregfile_128x64/waddr_in 45
ports                              0       213         523    736     146       66.3      port ntf_data 661, port scan_in 30, port strap_rtx_credits 20
rest of u_merge_w                  109     509         36     654     592       81.1      logic to u_merge_w.out_data 571, u_merge_w.out_data 64, u_merge_w.u_arbiter.above_last 8
slice inputs                       5       557         0      562     534       57.4      to cre_slice/op_data 261, to cre_slice/now_time 121, to cre_slice/cfg_min_window 42
rest of u_spill_a                  13      358         15     386     360       36.4      u_spill_a.head0 168, logic to u_spill_a.head0 94, logic to u_spill_a.head1 77
rest of u_spill_b                  10      298         16     324     291       31.5      logic to u_spill_b.head1 116, u_spill_b.head0 100, logic to u_spill_b.head0 45
rest of u_classifier               88      187         27     302     260       33.3      logic to u_classifier.write_value 96, logic to u_classifier.operation 84, logic to u_classifier.address 29
rest of u_config                   22      220         44     286     220       27.0      logic to u_config.responses 94, u_config.responses 83, u_config.min_window 18
rest of u_merge_a                  119     87          18     224     200       23.4      logic to u_merge_a.out_data 180, u_merge_a.out_data 40, logic to u_merge_a.out_valid 1
rest of u_merge_b                  132     54          34     220     186       27.2      logic to u_merge_b.out_data 153, u_merge_b.out_data 66, u_merge_b.out_valid 1
rest of u_wnd_port                 12      99          44     155     101       13.4      logic to u_wnd_port.port_data 86, logic to u_wnd_port.credits 32, logic to u_wnd_port.credit_available 15
rest of u_dispatch                 0       122         13     135     115       10.7      logic to u_dispatch.op_data 40, u_dispatch.credits 33, u_dispatch.op_data 30
rest of u_spill_w                  27      89          4      120     102       10.0      logic to u_spill_w.head1 67, logic to u_spill_w.head0 23, u_spill_w.stored 5
rest of u_input_stage              0       11          104    115     6         8.6       u_input_stage.g_entry.entry 102, u_input_stage.count 3, u_input_stage.head_valid 3
rest of u_rtx_port                 15      58          38     111     72        10.0      logic to u_rtx_port.port_data 49, logic to u_rtx_port.credits 32, logic to u_rtx_port.credit_available 16
reset                              70      26          4      100     88        11.0      u_core_reset.reset 72, logic to u_core_reset.delayed 13, u_core_reset.u_sync.data_out 9
rest of u_final_arbiter            25      45          18     88      66        9.2       logic to u_final_arbiter.out_data 53, u_final_arbiter.out_data 24, logic to u_final_arbiter.u_arbiter.above_last 6
rest of u_time_base                3       82          2      87      70        8.3       u_time_base.time_now 26, u_time_base.count 14, logic to u_time_base.gray_previous 11
rest of the level's own registers  0       7           0      7       7         0.9       logic to ports_open 7
all                                1,553   8,645       3,021  13,219  9,225     1,417.1
=================================  ======  ==========  =====  ======  ========  ========  =============================================================================================================================================

- hold: 3,021 instances (10.8% of 27,894 placed), 247.4 um2 (5.0% of 4,969.8 um2 of cells and taps); hold 3,021
- load_slew: 973 instances (3.5% of 27,894 placed), 110.9 um2 (2.2% of 4,969.8 um2 of cells and taps); fanout 43, transition 930
- rebuffer: 9,225 instances (33.1% of 27,894 placed), 1,058.8 um2 (21.3% of 4,969.8 um2 of cells and taps); fanout 1,510, transition 7,715
- all repair buffers: 13,219 instances (47.4% of 27,894 placed), 1,417.1 um2 (28.5% of 4,969.8 um2 of cells and taps)

Not checked
-----------

Global placement logs only the area that its repair added (buffers and
sizes together), so its buffer count rests on the databases alone. Where
one stage runs electrical repair before setup repair (the slice's global
route stage), the split relies on setup repair taking out none of the
electrical buffers of the same stage. A buffer tree may carry both a
transition and a fanout problem and is counted once, by its load count. The
labels of trees driven by unnamed logic follow the registers they feed and
say nothing of the logic's depth.
