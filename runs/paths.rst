Worst paths after the ECO
=========================

The worst setup and hold paths of the whole sign-off run on the ECO's database (run 10 eco), from
``signoff run``'s timing reports with extracted parasitics and 5% derates. Times are in ns. Clock lines
between the root and the last tree buffer are cut.

====================  ===========  ===========================================================  =========
Mode, corner, check   Slack (ns)   Path                                                         Notes
====================  ===========  ===========================================================  =========
func, SS, setup       +0.0105      ``g_table[1]`` SRAM read to ``u_saturation_unit.q_offset``    SRAM view typical only, an estimate
func, FF, hold        +0.0023      ``u_sequencer.row[164]`` to ``g_lane[0].u_lane.a[4]/SI``      scan hop
shift, SS, setup      +0.9002      ``u_cfg_bridge.held_wdata[10]`` to ``u_reg_port.wdata_q``     crossing bound of 1111 ps
shift, FF, hold       +0.0023      same as ``func`` FF hold                                     scan hop
func, SS, hold        +0.0182      ``u_net_out.staging[1]`` to ``u_regfile.g_word[13]``          
====================  ===========  ===========================================================  =========

Setup, ``func`` at SS. The SRAM clock arrives at 350 ps, 20 ps after the register mean of 330 ps and
26 ps after the capture flop. Its buffer was chosen for 30 ps before the mean on the tree stage's estimates,
and routing moved both. The read data then runs through the saturation unit's segment search, a chain of
OR gates that the ECO moved to SLVT::

     1   32.7410    0.0576    0.0395    0.2990 ^ sram_clock_buffer_1/Y (BUFx8_ASAP7_75t_L)
                    0.1199    0.0506    0.3497 ^ g_table[1].u_sram.u_macro/clk (fakeram_256x64)
     3   10.4389    0.0114    0.2398    0.5895 v g_table[1].u_sram.u_macro/rd_out[36] (fakeram_256x64)
     3    1.8712    0.0284    0.0592    0.6487 v _68666_/Y (OR5x1_ASAP7_75t_SL)
     ...
    10    8.1734    0.0876    0.0470    1.1349 ^ _68677_/Y (NOR2x1_ASAP7_75t_SL)
     3   21.7389    0.1719    0.0783    1.2132 v _68684_/Y (AOI21x1_ASAP7_75t_SL)
    17   19.4709    0.0892    0.1011    1.3143 v place5706/Y (BUFx2_ASAP7_75t_SL)
     1    0.6001    0.0517    0.0477    1.3620 ^ _68746_/Y (AOI22x1_ASAP7_75t_R)
                                        1.3620   data arrival time
                    0.0292    0.0047    1.4349 ^ u_saturation_unit.q_offset[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0330    1.4019   clock uncertainty
                             -0.0293    1.3725   library setup time
                                        0.0105   slack (MET)

Hold, ``func`` and ``shift`` at FF. A scan hop from the sequencer's row register to a lane operand flop,
with two hold buffers, into a flop on the lane's gated branch that arrives 37 ps after the launch::

                    0.0095    0.0002    0.1705 ^ u_sequencer.row[164]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.2093    0.0137    0.0282    0.1987 v u_sequencer.row[164]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1    0.5883    0.0050    0.0142    0.2129 v hold10928/Y (BUFx2_ASAP7_75t_R)
     1    0.7649    0.0053    0.0118    0.2246 v hold9918/Y (BUFx2_ASAP7_75t_R)
                                        0.2247   data arrival time
                    0.0289    0.0059    0.2071 ^ g_lane[0].u_lane.a[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2151   clock uncertainty
                              0.0073    0.2224   library hold time
                                        0.0023   slack (MET)

Both margins are thin. The flow repairs hold to 10 ps with its own parasitics, and sign-off's extraction
and derates leave 2.3 ps of it on this hop. The setup path rests on the SRAM's typical-only timing view
with a 10% derate, so its slack is an estimate.
