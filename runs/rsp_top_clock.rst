Top clock tree
==============

The top's tree must reach each partition's clock pin early by the delay of
the partition's own tree, so that the partitions' registers and the top's
are clocked together. The tree builder takes that delay from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each partition's
timing view.

The first tree (run top-clock-1) was built on the views of the placed
partitions, which have no tree. Their clock pin then carries every flop's
clock pin, 1,364 fF in the bank's view, and the builder stacked the rest of
the tree to match the slow edge that this load gave:

::

    [INFO CTS-0102]  Path depth 5 - 44
    [INFO CTS-0901]  Latency 843.7 - 1042.6 ps, skew 198.9 ps, largest slew at a register 1645.5 ps
    clock_tree: slow setup -806.0 (-9210.9), slow hold -255.9 (-191424.0), ...

We stopped there. The top's tree needs views of partitions that have a
tree, timed with the clock propagated so that the model carries the tree's
insertion delay. Until the partitions were finished, the top's own scripts
made such views from copies of the partitions' clock-tree databases. Their
clock pins load 3.3 fF, and their trees take 135 ps (bank) and 125 ps
(sequencer) at the slow corner, 92 ps and 85 ps at the fast one. The top now
takes the views that the finished partitions hand over.

Results on those views (run top-clock-2), from placement parasitics:

======================================== =============== ===============
Figure                                   slow            fast
======================================== =============== ===============
core_clk latency to the top's registers  190 to 333 ps
tree skew, as built                      13.1 ps
port registers from the mean arrival     -2.8 to +7.5 ps -2.6 to +5.0 ps
fab_clk port registers from the mean     -0.3 to +0.2 ps -0.4 to +0.3 ps
setup after repair                       +40.4 ps        +151.7 ps
hold after repair                        +30.1 ps        +10.0 ps
======================================== =============== ===============

Sign-off holds the port registers to 30 ps of the mean.

Once the partitions were routed, their views came from copies of their
routed databases. Their trees are shorter than at the clock stage, 83 to
116 ps at the slow corner and 48 to 62 ps at the fast one for the bank, and
their clock pins load 2.3 to 2.7 fF. On those views (top-clock-3) the
core_clk tree reaches the top's registers after 207 to 300 ps with 8.5 ps
of skew as built, the port registers lie within -4.7 to +2.6 ps of the mean
at the slow corner and -2.6 to +3.8 ps at the fast one, and repair left
+59.0 ps of setup and +10.0 ps of hold. Hold repair added
401 buffers, with ``scan_en`` left free so that the shift paths are
repaired too.

Reading the constraints again
-----------------------------

The port budgets count from a reference register that the sign-off helper
picks as the SDC is read, the one nearest the mean arrival by the
parasitics loaded at that moment. The stages had read the SDC before their
parasitics existed, so their repairs aimed at a different reference than a
fresh read on the final extraction. On the first routed trial that showed
as a hold miss of 2.2 ps at the fast corner, from ``scan_in[21]`` into the
first flop of a top chain, where the stage had reported 11.5 ps to spare.
Every stage behind the tree now reads the SDC again after each new
estimate or extraction.

The views that the partitions hand over (top-clock-4) give the bank's tree
122 to 155 ps at the slow corner and 80 to 95 ps at the fast one. On them
the top's tree reaches its registers after 173 to 309 ps with 10.5 ps of
skew as built, the port registers lie within -2.2 to +5.4 ps of the mean at
the slow corner and -4.0 to +6.7 ps at the fast one, and repair left
+49.7 ps of setup and +10.1 ps of hold. The figures of top-clock-2 and -3
rest on views that the top's own scripts made from copies of the
partitions' databases, and all of them on estimated top parasitics.
