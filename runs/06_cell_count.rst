Cell count by unit and by kind
==============================

The specification first planned about 50,000 placed cells. The synthesized
netlist of the frozen RTL (commit 19d3ba5, eight accumulator lanes) has 70,149
cells, and the final database of runs/05 (flow of commit 2d37403) has 81,409
placed standard cells. The planned size is now about 70,000 synthesized and
80,000 placed cells (specification, section Size).
``scripts/cell_breakdown.tcl`` shows where they come from. It sorts every
synthesized cell into a unit of the RTL by its instance name, and every cell of
a later database into a kind by its name and master, compared with the
synthesized database. A cell that matches no rule stops the script.

::

   openroad -no_init -exit scripts/cell_breakdown.tcl
   DATABASE=build/nashira_rtu/6_place.odb openroad -no_init -exit scripts/cell_breakdown.tcl

The inputs default to ``build/nashira_rtu/1_synth.odb``,
``build/nashira_rtu/7_final.odb`` and the synthesis report beside the
synthesized database (``SYNTH_DATABASE``, ``DATABASE`` and ``SYNTH_REPORT``
override them). Each run takes 20 to 30 s.

Synthesized cells by unit
-------------------------

::

   unit                                     cells   flops   gates   area um2   share
   ingress                                   2718    1027      16      430.0    3.9%
   write butterfly                           5127     512       8      592.2    7.3%
   register files                               8       0       0     2247.2    0.0%
   banks and capture registers               2576    1160      24      418.0    3.7%
   read butterfly                            5793     532       9      652.8    8.3%
   transpose buffer                          5924    2066      33      933.7    8.4%
   adder tree                               12811    1220      21     1585.6   18.3%
   packer                                    2340     519       9      313.8    3.3%
   accumulator lanes                        12336    1208      24     1466.5   17.6%
   drains                                   11056    1192      32     1359.2   15.8%
   accumulator staging and control           1020     314       9      153.1    1.5%
   egress                                    3412    1037      16      549.7    4.9%
   sequencer, read and write control         4054     647      16      531.9    5.8%
   status and toggle receivers                289      44       2       34.9    0.4%
   AXI target and registers                   641     118       4       83.1    0.9%
   reset synchronizers                         26      10       0        4.2    0.0%
   top-level selects and scan tie-offs         18       0       0        1.4    0.0%
   total                                    70149   11606     223    11357.2  100.0%
   synthesis report: 70149 cells, 11311.6 um2 with the register files at their Liberty area

The arithmetic takes 56% of the cells: the adder tree with the packer
(15,151) and the accumulator lanes with their drains and staging (24,412).
The data movement (ingress, both butterflies, bank registers, transpose
buffer and egress) takes 25,550 cells, 36%, and the control 5,028. Areas are
the cells' footprints. They equal the Liberty areas for standard cells, but
a register file's footprint is 280.9 um2 against 275.2 um2 in its Liberty
model, so the total is 45.7 um2 above the synthesis report's.

Cells added by the flow
-----------------------

On the final database:

::

   kind                                     cells   area um2
   synthesized cells                        70149
   synthesized buffers removed              -4438
   synthesized tie cells removed              -23
   from synthesis                           65688
     register files                             8     2247.2
     clock gates                              223       58.5
     flops without scan (synchronizers)         4        1.2
     other cells as synthesized             53808     5261.6
     flops swapped to scan flops            11602     4228.9
     other cells resized                       43        3.2
   added by the flow                        15729
     scan lockup latch                          1        0.2
     clock-tree buffers                      1700      396.6
     clock-tree dummy loads                  1089       94.7
     register file clock buffers                8        2.1
     axi_clk delay buffers                     10        1.0
     hold buffers, shift only                4635      337.9
     hold buffers, shift and functional       655       47.7
     hold buffers, functional                3114      227.0
     placement repair buffers                1718      149.6
     design repair buffers                    927      273.5
     setup repair buffers and clones            0        0.0
     port buffers                            1127       82.2
     tie cells                                745       32.6
   physical only                           315940
     taps                                    4541      132.4
     fillers and decaps                    311399     8668.4
   total                                   397357
   instances in the database               397357
     without fillers and decaps             85958
     without taps                           81417  cells of the stage reports
     without register files                 81409  placed standard cells
     without tie cells                      80664  cells of the SLVT share
   PASS cell_breakdown

The scan swap changes masters and adds no cell. All 11,602 scan flops keep
their synthesized names, and none needed an inverter in front of D, because
synthesis mapped every flop to DFFHQN. The 4,438 synthesized buffers that are
gone were removed in the global-placement stage, the eight buffers of the
scan-output tie-off by the stitching and the rest by the timing-driven
placement, which also
inserted the 1,718 placement repair buffers. The 23 synthesized tie cells
gave way to 745, one for each tied pin, 512 of them on the register files'
inputs.

The quoted figures differ only in what they leave out. 81,409 and 69,299 are
standard cells, tie cells included, without taps, fillers and register files.
The stage reports count the register files as well (81,417), and the SLVT
share leaves out the tie cells too (80,664). The same script on the placed
database gives 69,299:

::

   database build/nashira_rtu/6_place.odb
   ...
   instances in the database                73848
     without fillers and decaps             73848
     without taps                           69307  cells of the stage reports
     without register files                 69299  placed standard cells
     without tie cells                      68554  cells of the SLVT share

.. list-table:: Placed standard cells by kind
   :header-rows: 1

   * - kind
     - after placement
     - final
   * - from synthesis, register files left out
     - 65,680
     - 65,680
   * - port, placement and design repair buffers
     - 2,873
     - 3,772
   * - tie cells and the lockup latch
     - 746
     - 746
   * - clock tree (buffers, dummy loads, register file clocks, axi_clk delay)
     - 0
     - 2,807
   * - hold buffers
     - 0
     - 8,404
   * - total
     - 69,299
     - 81,409

Of the 12,110 cells that the flow adds after placement, 8,404 (69%) are hold
buffers. The logs account for them as 8,040 in the clock-tree stage and 316
in global routing. The ECO log reports ``Inserted 13 hold buffers``, but the
ECO database holds 48 hold buffers that the routed one lacks, so the message
counts insertions rather than cells. The 8,053 hold buffers quoted for the
open size item add the clock-tree stage's 8,040 and that message's 13, and
leave out the 316 of global routing.

Cause of the hold buffers
-------------------------

The paths were measured in a scratch STA session on the final database with
both extracted SPEF files, under the functional constraints with the scan
enable left free, as the flow's hold repair sees them. The flow repairs hold
with ``-hold_margin 10`` in the clock-tree and global-route stages and 8 ps
in the ECO, on top of the specification's 8 ps hold uncertainty. Each hold
buffer is placed by where its fan-out ends and where the path starts:

.. list-table:: Hold buffers by path
   :header-rows: 1

   * - path
     - hold buffers
   * - scan chain links only (shift)
     - 4,635
   * - chain links that share the buffer with a functional path
     - 655
   * - stream inputs to the ingress registers
     - 2,477
   * - AXI inputs to the AXI target
     - 104
   * - register to register, functional
     - 533
   * - total
     - 8,404

Scan chains
~~~~~~~~~~~

The chains have 11,594 links from a flop or the lockup latch to the next
scan input. 7,711 have no hold buffer, and 3,883 carry 5,284 buffers (one
buffer on 2,892 links, two on 752, three to five on 239). Every buffered link
but four joins flops under two different clock gates, and none joins flops on
one leaf net. The skews of every buffered link and of one unbuffered link in
five:

::

   chain links at FF (skew: capture minus launch clock arrival, after the pessimism removal)
     unbuffered sample, one leaf net                 781 links      0 buffers  skew mean    0.3 median    0.2 min   -1.7 max    2.3 ps
     buffered, one clock gate, other leaf nets         4 links      4 buffers  skew mean    6.3 median    6.7 min    4.4 max    8.2 ps
     unbuffered sample, one clock gate, other leaf nets    475 links      0 buffers  skew mean    3.0 median    3.0 min   -0.7 max    8.9 ps
     buffered, other clock gates                    3879 links   5280 buffers  skew mean   16.4 median   14.0 min   -1.6 max   68.0 ps
     unbuffered sample, other clock gates            286 links      0 buffers  skew mean    2.4 median    5.1 min  -23.6 max   20.3 ps
   all links: 11594, on one leaf net 3978, under one clock gate 2304, under other gates 5312

The skew comes from the clock tree under the gates. Inside one gate's
subtree the scan flops' clock arrivals spread by 2.0 ps (median), but the
subtrees' mean arrivals range from 171.8 to 231.1 ps at FF (quartiles 197.6
and 211.4 ps). The chains are stitched by location after global placement,
before the tree exists, so 5,312 links (46%) cross from one gate's subtree to
another's.

A sample of buffered links at FF, ordered by skew (times in ps, launch early
and capture late with the derates, skew after the pessimism removal):

.. list-table:: Buffered chain links
   :header-rows: 1

   * - capture flop
     - buffers
     - launch clock
     - capture clock
     - pessimism removed
     - skew
     - clock to QN
     - SI hold
     - buffer delay
     - slack
     - slack without buffers
   * - ``u_add_tree/tag[13]``
     - 1
     - 199.9
     - 205.6
     - 7.3
     - -1.6
     - 27.3
     - 7.2
     - 14.2
     - 28.0
     - 13.8
   * - ``u_pack/out_row[333]``
     - 1
     - 181.8
     - 209.9
     - 19.2
     - 8.8
     - 28.8
     - 5.0
     - 14.8
     - 21.9
     - 7.1
   * - ``u_transpose_buffer/g_group[2].odd_group[8]``
     - 1
     - 197.8
     - 225.2
     - 15.4
     - 11.9
     - 30.1
     - 5.2
     - 15.1
     - 20.3
     - 5.1
   * - ``u_accumulator/lanes[6].u_drain/out_upper[4]``
     - 1
     - 190.2
     - 219.0
     - 14.9
     - 13.9
     - 28.6
     - 4.6
     - 14.6
     - 16.6
     - 2.1
   * - ``u_read_network/g_output[7].position_data[58]``
     - 1
     - 190.8
     - 222.7
     - 15.4
     - 16.4
     - 28.2
     - 5.2
     - 14.5
     - 13.2
     - -1.2
   * - ``u_egress/g_group[5].skid_group[30]``
     - 2
     - 186.5
     - 216.1
     - 7.3
     - 22.3
     - 28.5
     - 5.2
     - 26.3
     - 19.3
     - -7.0
   * - ``u_ingress/g_group[6].tail_group[5]``
     - 3
     - 196.4
     - 239.1
     - 15.4
     - 27.2
     - 27.6
     - 5.4
     - 36.9
     - 23.9
     - -13.0
   * - ``u_read_network/g_output[2].position_data[53]``
     - 5
     - 160.1
     - 224.1
     - 7.3
     - 56.7
     - 25.8
     - 5.8
     - 60.8
     - 16.3
     - -44.5

The uncertainty is 8.0 ps on every link. The median buffered link, at FF:

::

   Startpoint: u_transpose_buffer/g_slot[3].high_half[2]$_DFF_P_
   Endpoint: u_transpose_buffer/g_slot[3].low_half[28]$_DFF_P_
     21.52  115.11 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
     30.10  145.21 ^ clkbuf_leaf_16_clk/Y (BUFx12_ASAP7_75t_L)
     11.70  156.90 ^ u_transpose_buffer/g_slot[3].u_high_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.48  190.18 ^ u_transpose_buffer/g_slot[3].high_half[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     28.21  218.39 v u_transpose_buffer/g_slot[3].high_half[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     14.69  233.08 v hold10378/Y (BUFx2_ASAP7_75t_R)
      0.09  233.17 v u_transpose_buffer/g_slot[3].low_half[28]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     24.55  130.55 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
     37.80  168.35 ^ clkbuf_leaf_17_clk/Y (BUFx12_ASAP7_75t_L)
     13.14  181.49 ^ u_transpose_buffer/g_slot[3].u_low_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.95  220.39 ^ u_transpose_buffer/g_slot[3].low_half[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  228.39   clock uncertainty
    -15.44  212.95   clock reconvergence pessimism
      4.81  217.76   library hold time
             15.41   slack (MET)

The same link has 45.8 ps of slack at SS, so FF sets the buffers.

Without skew, a link keeps its clock-to-QN (median 28.5 ps) less the
uncertainty and the SI hold (median 5.0 ps). Measured as the slack without
the buffers plus the skew, every buffered link would have at least 9.5 ps
(median 15.5 ps), and all but one at least the flow's 10 ps margin. Chains
stitched gate by gate, inside each gate's subtree by location, would
therefore need hold buffers only where they cross between subtrees. The
stitching can do this, since the clock gates are in the netlist before the
tree is built. There would be at most 223 crossings (between 224 subtrees, the
ungated flops counted as one) against 5,312 now. If they were buffered as
often as today's crossings, about 220 buffers would remain. That
figure is an estimate, and no chain was restitched. The margin alone
accounts for part of the count as well. 2,239 buffered links (2,241 buffers)
have 0 to 10 ps of slack without their buffers, so a zero margin would have
left them out. This too is an estimate, since the repair decided on
placement and global-route parasitics, and the first row above (13.8 ps
without its buffer on the final parasitics) shows that the two differ.

Functional paths
~~~~~~~~~~~~~~~~

The stream inputs carry 2,477 hold buffers, four to six on the path of each
of the 512 data bits, and the AXI inputs 104. The minimum input delay is 0
from the register nearest the mean clock arrival (``u_pack/out_row[234]``), whose
early clock is 189.3 ps at FF, while an ingress register's late clock
arrives up to 50 ps later. No pessimism is removed between the two clock
paths. The ingress data registers' own clock arrivals range from 202.9 to
223.0 ps at FF (mean of early and late) against the mean of 203.6 ps, and the
rest is the derates:

::

   Startpoint: in_data[398] (input port clocked by clk)
   Endpoint: u_ingress/g_group[6].tail_group[14]$_DFF_P_
      0.49  189.30 ^ u_pack/out_row[234]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  189.30 v input external delay
      2.25  191.55 v in_data[398] (in)
     12.25  203.80 v hold6770/Y (BUFx2_ASAP7_75t_R)
     11.53  215.33 v hold5694/Y (BUFx2_ASAP7_75t_R)
     13.28  228.61 v hold6771/Y (BUFx2_ASAP7_75t_R)
     14.43  243.04 v input3215/Y (BUFx2_ASAP7_75t_R)
     12.78  255.83 v hold6772/Y (BUFx2_ASAP7_75t_R)
     13.38  269.20 v hold5695/Y (BUFx2_ASAP7_75t_R)
     13.42  282.62 v hold6773/Y (BUFx2_ASAP7_75t_R)
      0.57  236.80 ^ u_ingress/g_group[6].tail_group[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  244.80   clock uncertainty
      0.00  244.80   clock reconvergence pessimism
      4.64  249.45   library hold time
             33.32   slack (MET)

   functional D ends from stream input: 512, hold buffers on the path min 4 median 5 max 6, slack without them min -49.4 median -36.1 max -24.4 ps, >= 0: 0
   functional D ends from axi input: 28, hold buffers on the path min 3 median 4 max 4, slack without them min -27.2 median -26.4 max -19.5 ps, >= 0: 0

A minimum input delay of 50 ps on the stream inputs and 28 ps on the AXI
inputs would meet hold without them (36 ps and 26 ps for the median bit).
Such a delay would stand for the upstream register's clock-to-output and the
hop, but the specification sets every minimum delay to 0, so they stay.

The 533 register-to-register buffers have the chains' cause. Most sit in the
transpose buffer and the two butterflies, between registers under different
gates:

::

   functional D ends from register: 94, hold buffers on the path min 1 median 2 max 3, slack without them min -22.5 median -7.2 max 8.2 ps, >= 0: 8
     skew min 21.5 median 30.3 max 53.9 ps

Only a smaller skew between the gates' subtrees would remove these. The 94
ends are the flop inputs that a hold buffer reaches through buffers alone;
ends behind logic were not timed.

Bad inputs
----------

A copy of the final database with one hold buffer renamed
(``hold5693`` to ``spare_buffer_1``, in ``build/cellwork``), a copy of the
synthesized database with one instance moved to a module that does not
exist, and a missing database each stop the script:

::

   $ DATABASE=build/cellwork/renamed_final.odb openroad -no_init -exit scripts/cell_breakdown.tcl
   FAIL cell_breakdown: 1 cells match no kind: {spare_buffer_1 (BUFx2_ASAP7_75t_R, added)}
   exit 1
   $ SYNTH_DATABASE=build/cellwork/renamed_synth.odb openroad -no_init -exit scripts/cell_breakdown.tcl
   FAIL cell_breakdown: 1 synthesized cells match no unit: u_spare/_254_
   exit 1
   $ DATABASE=build/cellwork/missing.odb openroad -no_init -exit scripts/cell_breakdown.tcl
   FAIL cell_breakdown: database build/cellwork/missing.odb not found
   exit 1

What was not run
----------------

No flow stage was run again. The hold analysis timed every buffered chain
link and one in five of the unbuffered ones at FF, in functional mode with
the scan enable free, and not under the shift constraints. The figures for
chains stitched by clock gate and for a zero margin are estimates from the
final database. Neither was tried. None of the paths above touches a
register file, so no figure here rests on their typical-only model.
