# release 2.1: STORE[17] high water, made with spare cells on release 2.0's routed top
#
# term NAME EXPRESSION: a net of the start netlist found by its function over
# register outputs (names as the RTL gives them)
# gate NAME CELL PIN=NET ...: a spare of that cell, with NET one of
#   reg:REGISTER      the register's output
#   term:NAME         a net found by its function
#   new:NAME          a net that the patch makes
#   old:REGISTER/PIN  the net that drove that pin in the start netlist
#   take:REGISTER/PIN the gate's output now drives that pin
#   branch:REGISTER   a spare flop's clock stays on that register's clock branch
#   reset:REGISTER    a net of that register's reset tree with a load to spare

term bridge_start u_bridge_lclk.u_request_sync.stage2 & !u_bridge_lclk.access_q & !u_bridge_lclk.copy_q & !u_bridge_lclk.acknowledge_q
term global_write u_bridge_lclk.access_q & u_ahb_slave.write_q & u_ahb_slave.address_q[8]
term store_select u_ahb_slave.address_q[8] & !u_ahb_slave.address_q[7] & !u_ahb_slave.address_q[6] & !u_ahb_slave.address_q[5] & !u_ahb_slave.address_q[4] & u_ahb_slave.address_q[3] & u_ahb_slave.address_q[2]

# flag, behind the store gate with the level it watches; its output net
# takes the RTL register's name, by which equivalence pairs the spare flop
gate flag sg13g2_dfrbpq_1 CLK=branch:u_report_store.level_q[8] RESET_B=reset:u_report_store.level_q[8] D=new:flag_next Q=new:u_report_store.high_water_q

# level of 192 or more
gate level_high_n sg13g2_a21oi_1 A1=reg:u_report_store.level_q[7] A2=reg:u_report_store.level_q[6] B1=reg:u_report_store.level_q[8] Y=new:level_high_n
gate level_high sg13g2_inv_1 A=new:level_high_n Y=new:level_high

# set, hold and clear
gate clear_n sg13g2_nand4_1 A=term:global_write B=term:store_select C=reg:u_ahb_slave.write_data_q[17] D=term:global_write Y=new:clear_n
gate hold_n sg13g2_nand2_1 A=new:u_report_store.high_water_q B=new:clear_n Y=new:hold_n
gate flag_next sg13g2_nand2_1 A=new:level_high_n B=new:hold_n Y=new:flag_next

# read data bit 17, loaded on an access only: the bank's gate also passes
# the copy edge after it, at which the old input holds the register
gate read_select sg13g2_and2_1 A=reg:u_bridge_lclk.access_q B=term:store_select X=new:read_select
gate read_n sg13g2_o21ai_1 A1=new:u_report_store.high_water_q A2=new:level_high B1=new:read_select Y=new:read_n
gate read sg13g2_mux2_1 S=new:read_n A0=new:read_select A1=old:u_register_bank.read_data_q[17]/D X=take:u_register_bank.read_data_q[17]/D

# store gate enable on a clear of bit 17
gate start_n sg13g2_nand4_1 A=term:bridge_start B=term:store_select C=reg:u_ahb_slave.write_data_q[17] D=reg:u_ahb_slave.write_q Y=new:start_n
gate enable sg13g2_mux2_1 S=new:start_n A0=term:bridge_start A1=old:store_gate_enable_q/D X=take:store_gate_enable_q/D
