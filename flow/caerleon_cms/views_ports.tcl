# caerleon_cms ports that the views check times flat and through the timing
# models: a few of each interface, among them the CONFIG header bits 48 and
# 56 of port 0, the reset and the scan ports

set views_ports(inputs) {
  rp0_req_valid rp1_req_head rp2_req_data[77] rp3_rsp_ready
  ch0_up_data[5] ch2_up_data[250] ch1_up_valid
  rp0_req_data[48] rp0_req_data[56] rst_n
  scan_en scan_in[0] scan_in[9]
}
set views_ports(outputs) {
  rp0_req_ready rp1_rsp_data[200] rp2_rsp_valid rp3_done_slot[2] rp0_stat_code[4]
  ch0_dn_frame ch1_dn_row[3] ch3_dn_wdata[100]
  scan_out[3] scan_out[15]
}
