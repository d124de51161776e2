# newer than busy, never inconsistent with it
output_wait_copy-enable_status_capture_dropped  The copy takes the holding bit up to two pclk cycles before busy is captured, so output_wait is only newer than busy. A beat reaches the port long after busy rises, so no read shows output_wait without busy.

# cleared by mc_alive as well
rows_wait_copy-clear_apb_rst_n_dropped  apb_rst_n clears mc_alive, whose term clears the copy one pclk cycle later, and apb_pready stays low from the fall of presetn until apb_rst_n has risen again, so no read can see the difference.
output_wait_copy-clear_apb_rst_n_dropped  apb_rst_n clears mc_alive, whose term clears the copy one pclk cycle later, and apb_pready stays low from the fall of presetn until apb_rst_n has risen again, so no read can see the difference.

# read data outside the access phase of a read
id_read_data-clear_apb_rst_n_dropped  The register is loaded at the end of every setup phase, before the master takes its value, so its reset value never reaches a master.
rows_wait_read_data-clear_apb_rst_n_dropped  The register is loaded at the end of every setup phase, before the master takes its value, so its reset value never reaches a master.
output_wait_read_data-clear_apb_rst_n_dropped  The register is loaded at the end of every setup phase, before the master takes its value, so its reset value never reaches a master.
id_read_data-gate_respond_dropped  Without respond the register also loads at the end of the access phase and while idle, after the master has taken the value loaded at the end of the setup phase.
rows_wait_read_data-gate_respond_dropped  Without respond the register also loads at the end of the access phase and while idle, after the master has taken the value loaded at the end of the setup phase.
output_wait_read_data-gate_respond_dropped  Without respond the register also loads at the end of the access phase and while idle, after the master has taken the value loaded at the end of the setup phase.
id_read_data-gate_apb_pwrite_dropped  A write that ends without pslverr is a write of CTRL, for which the added read data bits are 0, and a master takes no read data from a write.
rows_wait_read_data-gate_apb_pwrite_dropped  A write that ends without pslverr is a write of CTRL, for which the added read data bits are 0, and a master takes no read data from a write.
output_wait_read_data-gate_apb_pwrite_dropped  A write that ends without pslverr is a write of CTRL, for which the added read data bits are 0, and a master takes no read data from a write.
id_read_data-gate_error_dropped  The bit is 1 only in a read of ID, and a read of ID never ends with pslverr.
