Revision 1.1
============

Revision 1.1 adds the sticky over-range bit ``adc_overrange`` (``STATUS`` bit
14) and reads ``ID`` as 0x56420002. It is made in the metal layers of the
signed-off 1.0 layout with the spare cells that 1.0 carries. Every cell, cell
place and base-layer shape of 1.0 stays, so the same masks below Metal1 serve
both revisions. The register rules of both revisions are in the interface
description.

How it is built
---------------

The ECO is built at commit ``c9cb156``, whose sources are those of 1.0: check
that commit out to rebuild 1.1 with the targets below. Later commits hold the
1.1 RTL, model, bench and scan checks in the sources themselves, lay every
level out afresh, and keep ``eco/`` and ``signoff/vidin_bpm_eco1.toml`` outside
the build and CI. At ``c9cb156`` the change lives in ``eco/``:

======================  ==============================================================
File                    Contents
======================  ==============================================================
``eco/rtl.patch``       the RTL of 1.1
``eco/model.patch``     the reference model of 1.1
``eco/bench.patch``     the testbench runs of 1.1, among them ``overrange``
``eco/scan.patch``      the scan checks of 1.1, which count a used spare as a flip-flop
``eco/design_copy.py``  points the patched copy's ``design.json`` at the copy's files
``eco/find_nets.py``    finds the 1.0 nets that the change taps, by their function
``eco/eco1.tcl``        the ECO on the routed 1.0 database
======================  ==============================================================

``make eco-src`` copies the sources to ``build/eco1/src``, applies the patches
in the order above and writes the copy's bench cases with the patched model.
``make eco-synth`` synthesizes the patched RTL as the reference netlist of
1.1. ``make eco-layout`` runs the ECO script on the routed 1.0 database and
then the 1.0 finish stage on its result, and ``make eco-gds`` streams the GDS
with the 1.0 seal ring and fill. Activ and GatPoly fill follow the cells'
outlines and come out as in 1.0; metal fill is placed again around the new
wires.

The patched RTL takes the set term from the turn tracker. A sample set is
taken by the running datapath exactly when ``raw_valid`` is high, because
that register holds the take of the cycle before ANDed with ``CONTROL.run``
and is cleared by the datapath reset. The word register beside it then holds
the sample set, whose bits 56 and 57 are the two over-range flags.

Gate budget
-----------

Synthesis folds the ``ID`` constant into the read data logic, so the change
of bits 0 and 1 takes gates at the D pins of the response register. The decode
of an ``ID`` read in ``EXEC`` (``id_read``), its inverse, the inverse of the
``EXEC`` state, the inverse of the ``STATUS`` address decode and the write
select of the ``STATUS`` clears already exist in 1.0. ``eco/find_nets.py``
finds them by simulating the 1.0 netlist on 4,096 vectors and matching each
net against the wanted function, so no new decode is needed.

The change takes 11 spare gates and one spare scan flip-flop in two clusters.
Cluster 18 (1,084 um, 1,081 um) lies between the register file's write decode
and the turn tracker's raw word register. Cluster 28 (1,085 um, 1,489 um) lies
80 to 120 um from the response register bits 0, 1 and 14.

=======  ==================  ==============================================  ==========================================
Cluster  Spare               Inputs                                          Output
=======  ==================  ==============================================  ==========================================
18       ``spare_inv_36``    ``raw_valid``                                   ``eco1_raw_valid_n``
18       ``spare_nor2_36``   ``word[56]``, ``word[57]``                      ``eco1_overrange_n``
18       ``spare_nor2_37``   ``eco1_raw_valid_n``, ``eco1_overrange_n``      ``eco1_overrange_set``
18       ``spare_nand2_36``  ``STATUS`` write select, ``data[14]``           ``eco1_overrange_clear_n``
18       ``spare_and2_18``   ``eco1_adc_overrange``, ``eco1_overrange_clear_n``  ``eco1_overrange_kept``
18       ``spare_mux2_18``   S ``eco1_overrange_set``, A0 ``eco1_overrange_kept``, A1 ``eco1_overrange_set``  ``eco1_overrange_next``
18       ``spare_sdff_18``   D ``eco1_overrange_next``, reset of the register file, scan  ``eco1_adc_overrange``
28       ``spare_nor2_56``   ``EXEC`` inverse, ``STATUS`` decode inverse     ``eco1_status_read``
28       ``spare_mux2_28``   S ``eco1_status_read``, A0 old D of ``rsp_data[14]``, A1 ``eco1_adc_overrange``  D of ``rsp_data[14]``
28       ``spare_and2_28``   old D of ``rsp_data[0]``, ``id_read`` inverse   D of ``rsp_data[0]``
28       ``spare_inv_56``    old D of ``rsp_data[1]``                        ``eco1_rsp_data_1_n``
28       ``spare_nand2_56``  ``eco1_rsp_data_1_n``, ``id_read`` inverse      D of ``rsp_data[1]``
=======  ==================  ==============================================  ==========================================

The multiplexer of cluster 18 takes the set term on its select and on its
second input, so it gives ``set | (held & !clear)``, and an over-range sample
in the cycle of a clear is kept. At an ``EXEC`` of address 2 the 1.0 read data
bit 14 is 0, so the response register takes the sticky bit there and its old
value elsewhere. At an ``EXEC`` of address 0 the 1.0 read data bits are 1 and
0, which the AND and the NAND turn into 0 and 1.

The sticky flip-flop keeps its spare name (``spare_sdff_18``). Its clock pin
is already a leaf of the ``core_clk`` tree. The script moves its ``RESET_B``
to the nearest reset net of the register file that has room for another load,
and its ``SCE`` to the nearest ``scan_en`` net with room, so no net exceeds
the Liberty fanout limit of 8 and no buffer is needed.

Scan
----

The sticky flip-flop is stitched into a ``core_clk`` chain between two
rising-edge neighbours whose early clock arrival at the fast corner lies
within 30 ps of its own, at the link that adds the least wire. The script
writes the 1.1 chain list as ``build/eco1/flow/scan_chains.txt``.

Routing
-------

The script drops the wires of every net whose pins changed (the new nets, the
tapped nets, the old tie nets of the used spares, the reset and scan enable
nets and the old scan link) and routes them again on Metal1 to Metal5 with an
incremental global route and the detailed router. No other net is ripped up.

Results
-------

The first whole sign-off of 1.1 ended ``SIGNOFF PASS`` with 30 checks, with no cell added, removed, resized or moved and 34 nets routed again, and its own checks passed (:doc:`../runs/eco1`). The changed paths keep at least 2.06 ns of setup at the slow corner and 0.25 ns of hold at the fast corner, and the sign-off's worst slacks are those of 1.0.
