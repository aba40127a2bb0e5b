Power at the workload
=====================

Power is the sign-off run's, at the typical corner, on the activity of the
top-level bench run ``+test=workload``. Each partition counts with the power
of its own run, and the top adds its own cells and SRAMs. The tables below are
written by ``checks/power_table.py`` from the instance tables of the two
sign-off runs (``power/instances.tsv`` beside each ``report.json``), which
group every placed cell by its name and kind. The same script was run again on
each candidate.

Release 1.0
-----------

The release run of commit 6b6b019 (runs 18 and 19) drew 64.8 mW. The clock
network of a partition (tree, gates and the inverters behind them) is 39 % of
its power, and the top clocks all of its 2,033 flops in every cycle.

Partition, one copy (run 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ====== ==== ===============================================================
group                 cells  mW   most used cells                                                
===================== ====== ==== ===============================================================
scan flops            3,599  4.94 3,517 sdfrbpq_1, 82 sdfrbpq_2                                  
clock gates           704    1.15 704 slgcp_1                                                    
clock tree buffers    250    2.53 70 buf_16, 63 buf_8, 63 buf_2, 51 buf_1                        
clock tree inverters  1,929  0.90 1,089 inv_1, 728 inv_2, 105 inv_4, 4 inv_16                    
setup repair buffers  3,139  0.24 1,637 buf_1, 1,094 inv_1, 167 buf_2, 146 inv_2                 
hold repair cells     197    0.01 110 buf_1, 61 dlygate4sd3_1, 16 dlygate4sd2_1, 10 dlygate4sd1_1
other repair buffers  343    0.06 234 buf_1, 52 dlygate4sd2_1, 41 buf_2, 6 buf_8                 
SRAMs                 2      0.28 2 RM_IHPSG13_2P_256x32_c2_bm_bist                              
fill, ties and diodes 41,727 0.00 21,939 fill_8, 6,997 fill_1, 6,519 fill_2, 5,698 fill_4        
logic                 17,580 1.56 2,789 a22oi_1, 2,355 o21ai_1, 1,993 inv_1, 1,911 nand2_1       
===================== ====== ==== ===============================================================

Clock network of the partition (tree, gates, inverters): 4.58 mW, 39 % of 11.66 mW.

Top, own cells (run 19)
~~~~~~~~~~~~~~~~~~~~~~~

======================= ====== ==== ====================================================================
group                   cells  mW   most used cells                                                     
======================= ====== ==== ====================================================================
scan flops              2,033  9.68 1,989 sdfrbpq_1, 40 sdfrbpq_2, 4 sdfrbp_1                           
scan lockup latches     9      0.03 9 dllrq_1                                                           
clock gates             4      0.03 4 slgcp_1                                                           
clock trunk buffers     28     0.28 15 buf_2, 13 buf_8                                                  
clock tree buffers      576    3.92 455 buf_2, 63 buf_8, 45 buf_4, 7 buf_16                             
clock tree inverters    27     0.45 16 inv_16, 6 inv_8, 3 inv_4, 2 inv_2                                
clock root multiplexers 2      0.01 2 mux2_2                                                            
setup repair buffers    1,777  0.47 1,077 buf_1, 419 inv_1, 178 buf_2, 64 inv_2                         
hold repair cells       173    0.05 106 dlygate4sd3_1, 39 buf_1, 25 dlygate4sd2_1, 3 dlygate4sd1_1      
other repair buffers    447    0.32 305 buf_1, 91 buf_2, 28 buf_4, 18 buf_8                             
SRAMs                   2      2.33 1 RM_IHPSG13_1P_512x64_c2_bm_bist, 1 RM_IHPSG13_2P_512x32_c2_bm_bist
partitions (own runs)   4      0.00 4 trk_group                                                         
fill, ties and diodes   49,685 0.00 39,970 fill_8, 3,168 fill_1, 2,936 fill_2, 2,572 fill_4             
logic                   6,251  0.58 1,625 a22oi_1, 1,561 inv_1, 728 o21ai_1, 602 nand2_1                
======================= ====== ==== ====================================================================

Top's flops by unit (run 19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====
unit           flops mW  
============== ===== ====
u_loop_filter  782   3.59
u_cmd          384   1.97
u_ring_reader  278   1.54
u_dump         282   1.42
u_sequencer    177   0.88
u_capture      106   0.18
u_reset        20    0.09
u_gate_enable3 1     0.00
u_gate_enable0 1     0.00
u_gate_enable2 1     0.00
u_gate_enable1 1     0.00
============== ===== ====

Block: 64.81 mW, of which the four partitions 46.66 mW and the top's own cells and SRAMs 18.15 mW.


Candidates
----------

Each candidate was laid out in a scratch copy of the repository and measured
by ``signoff run --only power`` on its routed layout, the partition in its
own run and the top with the partitions counted apart. The block's figure is
the top's own power plus four times the partition's.

========================================== ========= ======= ======= ========= =====================
candidate                                  partition top own block   top flops partition tree cells
                                           (mW)      (mW)    (mW)    gated
========================================== ========= ======= ======= ========= =====================
release 1.0 (runs 18, 19)                  11.66     18.15   64.8    0         2,179
partition tree, gates clustered (trial 7)  10.36     not run 59.6    0         242
as trial 7, tree of buffers alone (9)      10.19     not run 58.9    0         231
trial 9 with the top's 17 gates            10.19     11.38   52.1    1,500     231
as above, top's trees of buffers alone     10.19     11.74   52.5    1,500     231
chosen, on the narrower partition          10.36     11.56   53.0    1,500     250
========================================== ========= ======= ======= ========= =====================

Trials 7 and 9 are described in the record "Clock tree of the partition".
The fourth row was chosen. On the final layouts the partition shrank along
its long side to hold 52 % (Harebell-TRK design review, C2, and Harebell-TRK
plan, Partition), which put 0.17 mW back into each partition through denser
repair and a tree of 250 buffers. The ECO stage's setup margin at the top
then added 298 small cells (0.03 mW), and the block came to 52.99 mW in the
release run. The trial figures of the block that did not run
the top add the top's 18.15 mW of release 1.0.

Power recovery on paths with slack (downsizing and removing repair buffers)
was not tried: the clock network and the top's gates met the 55 mW target,
and the repair buffers and hold cells draw 0.33 mW in a partition and
0.88 mW in the top.

Release 1.1
-----------

The release run of commit 30fc5c5 (runs 23 and 24) drew 52.99 mW. The
routed layouts are byte for byte those of runs 20 and 22.

Partition, one copy (run 23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ====== ==== ===============================================================
group                 cells  mW   most used cells                                                
===================== ====== ==== ===============================================================
scan flops            3,599  4.89 3,561 sdfrbpq_1, 38 sdfrbpq_2                                  
clock gates           704    1.38 704 slgcp_1                                                    
clock tree buffers    250    1.82 116 buf_4, 85 buf_1, 28 buf_8, 15 buf_2                        
setup repair buffers  3,142  0.25 1,502 inv_1, 1,446 buf_1, 77 inv_2, 71 buf_2                   
hold repair cells     244    0.02 113 dlygate4sd3_1, 88 buf_1, 23 dlygate4sd1_1, 20 dlygate4sd2_1
other repair buffers  339    0.06 236 buf_1, 59 dlygate4sd3_1, 20 buf_2, 15 dlygate4sd2_1        
SRAMs                 2      0.27 2 RM_IHPSG13_2P_256x32_c2_bm_bist                              
fill, ties and diodes 37,101 0.00 22,216 fill_8, 5,070 fill_1, 4,815 fill_2, 4,424 fill_4        
logic                 17,635 1.66 2,794 a22oi_1, 2,344 o21ai_1, 2,114 inv_1, 1,956 nand2_1       
===================== ====== ==== ===============================================================

Clock network of the partition (tree, gates, inverters): 3.20 mW, 31 % of 10.36 mW.

Top, own cells (run 24)
~~~~~~~~~~~~~~~~~~~~~~~

======================= ====== ==== ====================================================================
group                   cells  mW   most used cells                                                     
======================= ====== ==== ====================================================================
scan flops              2,036  4.53 1,975 sdfrbpq_1, 57 sdfrbpq_2, 4 sdfrbp_1                           
scan lockup latches     9      0.03 9 dllrq_1                                                           
clock gates             21     0.11 21 slgcp_1                                                          
clock trunk buffers     29     0.28 16 buf_2, 13 buf_8                                                  
clock tree buffers      229    1.85 91 buf_2, 42 buf_4, 37 buf_1, 31 buf_16                             
clock tree inverters    371    0.94 197 inv_8, 166 inv_16, 6 inv_4, 1 inv_2                             
clock root multiplexers 2      0.01 2 mux2_2                                                            
setup repair buffers    2,149  0.46 1,182 buf_1, 578 inv_1, 156 buf_2, 129 inv_2                        
hold repair cells       201    0.05 117 dlygate4sd3_1, 70 buf_1, 9 dlygate4sd2_1, 5 dlygate4sd1_1       
other repair buffers    340    0.37 261 buf_1, 53 buf_2, 17 buf_4, 5 buf_8                              
SRAMs                   2      2.34 1 RM_IHPSG13_1P_512x64_c2_bm_bist, 1 RM_IHPSG13_2P_512x32_c2_bm_bist
partitions (own runs)   4      0.00 4 trk_group                                                         
fill, ties and diodes   57,579 0.00 48,424 fill_8, 2,961 fill_1, 2,693 fill_2, 2,464 fill_4             
logic                   6,043  0.59 1,696 a22oi_1, 1,441 inv_1, 533 o21ai_1, 528 nand2_1                
======================= ====== ==== ====================================================================

Top's flops by unit (run 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====
unit           flops mW  
============== ===== ====
u_loop_filter  783   1.24
u_ring_reader  279   1.14
u_dump         283   0.80
u_sequencer    177   0.57
u_cmd          384   0.49
u_capture      106   0.18
u_reset        20    0.09
u_gate_enable3 1     0.00
u_gate_enable2 1     0.00
u_gate_enable0 1     0.00
u_gate_enable1 1     0.00
============== ===== ====

Block: 52.99 mW, of which the four partitions 41.43 mW and the top's own cells and SRAMs 11.56 mW.

