.. ----------------------------------------------------------------------------
.. zsa_channel-cts-2.rst : channel clock tree within the 260 ps budget
.. ----------------------------------------------------------------------------

zsa_channel clock tree 2: a tree of four stages
================================================

This trial is not adopted. Its tree script is not in the flow, which keeps
the tree builder's tree of the signed-off fix round (run
``zsa_channel-eco-5``), because routed it misses clock slew at TT, hold at FF
and TT and the 260 ps budget, and its repair rounds were not run.

The channel's tree, built by the tree builder on placement 3, measured
364.4 ps of insertion and 123.8 ps of skew on the routed fix round
(``make clock-tree`` with sign-off's SS parasitics), against the budget of
260 ps near 220 ps (specification, section 10.2). The trials below ran the
clock-tree stage alone on the main build's placed database
(``3_place.odb`` of the fix round's build), four threads at most, and were
judged by ``scripts/clock_tree.tcl`` on the stage's netlist with
``estimate_parasitics -placement`` written out as SPEF (M5 clock wires).

Cause
-----

The latest path of the routed fix round passes ten cells, about 36 ps each
at SS::

     26.1   26.1 ^ clk (in)
     41.7   67.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     41.7  109.5 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
     42.5  152.0 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
     47.3  199.3 ^ clkbuf_leaf_11_clk/Y (BUFx12_ASAP7_75t_L)
     28.2  227.5 ^ delaybuf_12_clk/Y (BUFx12_ASAP7_75t_L)
     29.5  257.0 ^ g_slot[1].u_sequencer.g_block[1].u_base.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     32.5  289.5 ^ clkbuf_0_g_slot[1].u_sequencer.g_block[1].u_base.gated_clk/Y (BUFx12_ASAP7_75t_L)
     33.9  323.4 ^ clkbuf_2_0__f_g_slot[1].u_sequencer.g_block[1].u_base.gated_clk/Y (BUFx12_ASAP7_75t_L)
     39.1  362.5 ^ eco_clock_buffer_513623/Y (BUFx12_ASAP7_75t_L)
      1.9  364.4 ^ g_slot[1].u_sequencer.g_block[1].u_base.q[20]$_DFF_P_/CLK

The tree builder takes the 156 clock gates as a macro tree of three levels
and builds a tree of two or three levels under each gate, then balances the
shallow branches with delay buffers (47 of them). The 507 ungated registers
and, through ``cts_post.tcl``, the four SRAMs hang from a separate register
tree whose root sits behind a chain of five delay buffers (about 136 ps)
shared by all of them. Each SRAM clock pin (25 fF) shares a leaf with
registers, so that leaf took 87.8 ps.

Trials
------

Three attempts kept the tree builder and changed its options. None moved
the latest sink by more than 7 ps, because every subtree under a gate keeps
at least two levels and the macro tree at least three:

======  ===================================================  =========  ========
Trial   Tree builder options (with BUFx24 root)              Insertion  Skew
======  ===================================================  =========  ========
base    as built in the main flow                            368.8 ps   123.7 ps
t1      ``-no_insertion_delay -balance_levels``              361.4 ps   193.5 ps
t2      ``-delay_buffer_derate 0 -balance_levels``           378.3 ps   130.6 ps
t3      ``-macro_clustering_size 16``, diameter 80           372.2 ps   120.4 ps
======  ===================================================  =========  ========

The channel's hook ``flow/zsa_channel/cts_pre.tcl`` then builds the whole
tree itself, with the same number of cells from the clock pin to every
sink: a root buffer, a branch buffer, a clock gate (or, for ungated
registers and SRAMs, a level buffer), and a leaf buffer. The tree builder
is told to skip the clock. Leaves take groups of registers split by the
median of their longer side, each gate moves to the middle of its leaves,
and each SRAM gets a leaf of its own at its clock pin, hung from a level
buffer. The trials of this tree on the same placement were:

======  =====================================================  =========  ========
Trial   Tree                                                   Insertion  Skew
======  =====================================================  =========  ========
t5      LVT, leaves of 16 registers, ICGx2 to ICGx8DC          311.4 ps   131.9 ps
t8      LVT, leaves of 64 within 36 um, 8 branches             303.9 ps   123.3 ps
t16     LVT, as t8, branches by load, two roots                307.3 ps   110.4 ps
t20     SLVT, as t8, branches of at most 36 fF, one root       256.6 ps   91.8 ps
======  =====================================================  =========  ========

With LVT cells the branch, gate and leaf stages of the large gated groups
(98 to 261 registers spread over up to 40 um) stayed at 55 to 80 ps each, and
two roots slowed the port's own driver (50 ps at 26.8 fF). SLVT clock cells
cut every stage by about a fifth. Trial t20 is the adopted tree
(``e6be86d``), and run ``t25`` repeated it in the full clock-tree stage with
the flow's repair::

    cts_pre: 156 clock gates, 507 ungated registers, 354 leaves, 4 level buffers, 20 branches
    [INFO RSZ-0032] Inserted 4258 hold buffers.
    insertion (late)   256.6 ps at u_cfg_regs.request_wdata[13]$_DFFE_PP_/CLK (limit 595)
    skew                91.8 ps, ... 9.7 ps credit from clkbuf_root/Y (limit 100)
    clock_tree: PASS

Results
-------

Both columns are the clock-tree stage on the same placement, timed at SS
with placement parasitics.

=================================  ===============  ===============
Figure                             tree builder     own tree (t25)
=================================  ===============  ===============
Insertion, late derate             368.8 ps         256.6 ps
Skew with derates                  123.7 ps         91.8 ps
Register arrivals, mean midpoint   289.1 ps         208.6 ps
Register arrivals, midpoint range  72.8 ps          68.8 ps
SRAM arrivals, late                up to 368.8 ps   182.8 to 234.9 ps
Clock tree cells                   1,982            379
Hold buffers at the stage          4,893            4,258
Setup after the stage's repair     +10.1 ps         +10.0 ps
=================================  ===============  ===============

Not checked
-----------

- The trials ran on the main build's placement, not on one placed in this
  worktree; the rebuild places afresh (run ``zsa_channel-route-4``).
- The figures are placement estimates. The routed figure and sign-off's are
  in the rebuild's record.
- The stage's hold repair and setup were read from its own report; no
  corner other than SS was timed on the trials.
