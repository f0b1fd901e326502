# PATCH PORTS ON THE BASE
# port, base pin, and use: "net" reads the net on the pin, "pin" moves the
# pin onto the port's net.
access_addr_n[0]   u_apb_bridge.access_addr[0]$_DFFE_PP_/QN    net
access_addr_n[1]   u_apb_bridge.access_addr[1]$_DFFE_PP_/QN    net
access_addr_n[2]   u_apb_bridge.access_addr[2]$_DFFE_PP_/QN    net
access_addr_n[3]   u_apb_bridge.access_addr[3]$_DFFE_PP_/QN    net
access_addr_n[4]   u_apb_bridge.access_addr[4]$_DFFE_PP_/QN    net
access_addr_n[5]   u_apb_bridge.access_addr[5]$_DFFE_PP_/QN    net
access_addr_n[6]   u_apb_bridge.access_addr[6]$_DFFE_PP_/QN    net
access_addr_n[7]   u_apb_bridge.access_addr[7]$_DFFE_PP_/QN    net
access_addr_n[8]   u_apb_bridge.access_addr[8]$_DFFE_PP_/QN    net
access_addr_n[9]   u_apb_bridge.access_addr[9]$_DFFE_PP_/QN    net
access_addr_n[10]  u_apb_bridge.access_addr[10]$_DFFE_PP_/QN   net
access_addr_n[11]  u_apb_bridge.access_addr[11]$_DFFE_PP_/QN   net
access_addr_n[12]  u_apb_bridge.access_addr[12]$_DFFE_PP_/QN   net
access_addr_n[13]  u_apb_bridge.access_addr[13]$_DFFE_PP_/QN   net
access_addr_n[14]  u_apb_bridge.access_addr[14]$_DFFE_PP_/QN   net
access_addr_n[15]  u_apb_bridge.access_addr[15]$_DFFE_PP_/QN   net
access_valid_n     u_apb_bridge.access_valid$_DFF_P_/QN         net
access_write_n     u_apb_bridge.access_write$_DFFE_PP_/QN       net
access_error_next  u_apb_bridge.ack_error$_DFFE_PP_/D           net
core_reset         u_apb_bridge.core_reset_flag$_DFF_P_/D       net
ack_rdata4_old     u_apb_bridge.ack_rdata[4]$_DFFE_PP_/D        net
ack_rdata6_old     u_apb_bridge.ack_rdata[6]$_DFFE_PP_/D        net
ack_rdata4_next    u_apb_bridge.ack_rdata[4]$_DFFE_PP_/D        pin
ack_rdata6_next    u_apb_bridge.ack_rdata[6]$_DFFE_PP_/D        pin

# PLACES
# The access's error comes late in the cycle, so the new register and the
# gates that take the error stand beside the response register that loads it.
place u_keep_n              u_apb_bridge.ack_error$_DFFE_PP_
place u_rule_rejected_next  u_apb_bridge.ack_error$_DFFE_PP_
place u_rule_rejected_reg   u_apb_bridge.ack_error$_DFFE_PP_
# The response register's read path is its longest, so each OR into it
# stands beside the register.
place u_ack_rdata4          u_apb_bridge.ack_rdata[4]$_DFFE_PP_
place u_ack_rdata6          u_apb_bridge.ack_rdata[6]$_DFFE_PP_
# The buffer of address bit 3 stands beside that bit's register.
place u_address3            u_apb_bridge.access_addr[3]$_DFFE_PP_
