.. This excerpt is cut from the gating report of the whole run of commit 0b9578a (make gating-report, scripts/gating_report.py).

Clock gating by unit
====================

The layout is ``build/lp/flow/final.def`` (SHA-256 c93767fbf1aa, work tree at commit 0b9578a), and the sign-off run is ``build/signoff/vidin_bpm_lp``. The enable duty of a gate is the toggle rate of its gated clock over that of its root clock, in the sign-off's workload. A unit's mean duty is weighted by the flip-flops (or macros) behind each gate.

Units
-----

====================  ==========  ================  =======  =====  ============  ======================  ==================
unit                  flip-flops  gated flip-flops  gated %  gates  gated macros  mean duty (flip-flops)  mean duty (macros)
====================  ==========  ================  =======  =====  ============  ======================  ==================
capture                      610               480     78.7      8             0                   0.125                   -
mixer                        441               363     82.3      7             0                   0.409                   -
CIC                         1001               976     97.5      5             0                   0.505                   -
FIR                         2940              2414     82.1     60             1                   0.082               0.491
position                     434               426     98.2      4             0                   0.078                   -
tune                         827               825     99.8      5             2                   0.267               0.073
buffers                      690               684     99.1     15             6                   0.201               0.070
BIST                         556               556    100.0      1             0                   0.000                   -
links                       1002               888     88.6     13             0                   0.106                   -
registers                    322               304     94.4      5             0                   0.000                   -
resets/synchronizers          12                 0      0.0      0             0                       -                   -
spares                        57                 0      0.0      0             0                       -                   -
total                       8892              7916     89.0    123             9                   0.175               0.117
====================  ==========  ================  =======  =====  ============  ======================  ==================

Gates, an excerpt
-----------------

Eleven of the 123 gates, one of each kind. ``make LP=1 own-checks-lp`` writes the whole table into ``build/lp/own/reports/gating_report.rst``.

========================================================================  =========  ========  ==========  ======  ==============  ===========
gate                                                                      unit       root      flip-flops  macros  GCLK toggles/s  enable duty
========================================================================  =========  ========  ==========  ======  ==============  ===========
u_core.u_adc_fifo.g_row[0].u_gate_storage.u_cell                          capture    adc_clk           60       0       1.175e+07       0.1250
u_core.u_mixer.u_gate_out_iq.u_cell                                       mixer      core_clk         134       0         9.4e+07       0.4000
u_core.u_cic.u_gate_full.u_cell                                           CIC        core_clk         384       0         9.4e+07       0.4000
u_core.u_fir.g_data_row[0].u_gate_data.u_cell                             FIR        core_clk         128       0       5.874e+06       0.0250
u_core.u_fir.g_out_stream[0].u_gate_out_iq.u_cell                         FIR        core_clk          16       0       2.136e+06       0.0091
u_core.u_fir.g_partial_slot[0].g_partial_stream[0].u_gate_partial.u_cell  FIR        core_clk          40       0       2.266e+07       0.0964
u_core.u_position.u_gate_record.u_cell                                    position   core_clk         128       0       2.136e+06       0.0091
u_core.u_buffers.u_trk0.u_gate_dout.u_cell                                buffers    core_clk          64       0               0       0.0000
u_core.u_mbist.u_clock_gate.u_cell                                        BIST       core_clk         556       0               0       0.0000
u_core.u_dn_link.u_cmd_fifo.g_row[0].u_gate_storage.u_cell                links      dn_clk            56       0               0       0.0000
u_core.u_up_link.u_gate_packet.u_cell                                     links      core_clk         136       0       1.196e+08       0.5091
u_core.u_regs.u_gate_config.u_cell                                        registers  core_clk         120       0            3926       0.0000
========================================================================  =========  ========  ==========  ======  ==============  ===========
