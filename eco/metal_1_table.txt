# metal revision 1: ID reads 0x4D43_0101, STATUS bit 1 is rows_wait and bit 2 is output_wait
# a pin target without a slash is a top-level input port, and the function of a spare flop names its clock

# rows still to arrive
# spare_76 is beside the eight rows_outstanding flops in both grades (x 22 to 27 um, y 117 to 122 um)
function spare_76_nand0 NAND2x1 rows_outstanding bit 0 or bit 1, from the inverted flop outputs
spare_76_nand0 A pin u_scheduler.rows_outstanding[0]$_DFF_P_/QN
spare_76_nand0 B pin u_scheduler.rows_outstanding[1]$_DFF_P_/QN
spare_76_nand0 Y net rows_pair_0

function spare_76_nand1 NAND2x1 rows_outstanding bit 2 or bit 3
spare_76_nand1 A pin u_scheduler.rows_outstanding[2]$_DFF_P_/QN
spare_76_nand1 B pin u_scheduler.rows_outstanding[3]$_DFF_P_/QN
spare_76_nand1 Y net rows_pair_1

function spare_76_aoi22 AOI22x1 rows_outstanding bit 4 or bit 5, a NAND2 with B1 and B2 on the tie
spare_76_aoi22 A1 pin u_scheduler.rows_outstanding[4]$_DFF_P_/QN
spare_76_aoi22 A2 pin u_scheduler.rows_outstanding[5]$_DFF_P_/QN
spare_76_aoi22 Y net rows_pair_2

function spare_76_oai21 OAI21x1 rows_outstanding bit 6 or bit 7, a NAND2 with A2 on the tie
spare_76_oai21 A1 pin u_scheduler.rows_outstanding[6]$_DFF_P_/QN
spare_76_oai21 B pin u_scheduler.rows_outstanding[7]$_DFF_P_/QN
spare_76_oai21 Y net rows_pair_3

function spare_76_nor0 NOR2x1 no row in bits 3:0
spare_76_nor0 A net rows_pair_0
spare_76_nor0 B net rows_pair_1
spare_76_nor0 Y net rows_none_low

function spare_76_nor1 NOR2x1 no row in bits 7:4
spare_76_nor1 A net rows_pair_2
spare_76_nor1 B net rows_pair_3
spare_76_nor1 Y net rows_none_high

function spare_76_ao22 AO22x1 rows_outstanding is zero, an AND2 with B1 and B2 on the tie
spare_76_ao22 A1 net rows_none_low
spare_76_ao22 A2 net rows_none_high
spare_76_ao22 Y net rows_none

function spare_76_inv0 INVx2 rows_wait, about 60 um up to spare_39
spare_76_inv0 A net rows_none
spare_76_inv0 Y net rows_wait

# pred_valid copy and output_wait
# the output FIFO's pred_valid and beat_credit flops sit mid-block, not at the east edge
# (x 60 to 102 um, y 130 to 145 um in both grades), and spare_66 lies between them
function spare_66_inv0 INVx2 pred_valid from its inverted flop output
spare_66_inv0 A pin u_blend.u_output_fifo.pred_valid$_DFFE_PP_/QN
spare_66_inv0 Y net pred_valid_level

# pred_valid into its copy is one inverter and about 20 um, so BUFx2 and BUFx4f in series add hold delay at FF
function spare_66_buf2 BUFx2 hold delay, first half
spare_66_buf2 A net pred_valid_level
spare_66_buf2 Y net pred_valid_buffered

function spare_66_buf4 BUFx4f hold delay, second half
spare_66_buf4 A net pred_valid_buffered
spare_66_buf4 Y net pred_valid_delayed

function spare_66_flop0 SDFHx1 u_blend.u_output_fifo.pred_valid_last on mc_clk, no reset
spare_66_flop0 D net pred_valid_delayed
spare_66_flop0 QN net pred_valid_last_inverse

function spare_66_inv1 INVx2 beat_credit from its inverted flop output
spare_66_inv1 A pin u_blend.u_output_fifo.beat_credit$_SDFF_PP0_/QN
spare_66_inv1 Y net beat_credit_level

function spare_66_nor0 NOR2x1 output_wait, pred_valid_last and not beat_credit, about 65 um up to spare_38
spare_66_nor0 A net pred_valid_last_inverse
spare_66_nor0 B net beat_credit_level
spare_66_nor0 Y net output_wait

# holding bits on mc_clk, loaded with status_hold and like it without a reset
# the hold gate's enable (status_load) selects on the ungated clock
# the multiplexer is the AOI22, so that the flop's QN feeds back with no inverter
function spare_39_inv0 INVx2 holding bits keep their value, shared with spare_38
spare_39_inv0 A pin u_registers.u_bridge.u_hold_gate.u_icg/ENA
spare_39_inv0 Y net hold_keep

function spare_39_nand0 NAND2x1 inverse of the rows_wait value to load, an inverter with both inputs on it
spare_39_nand0 A net rows_wait
spare_39_nand0 B net rows_wait
spare_39_nand0 Y net rows_wait_load_inverse

function spare_39_aoi22 AOI22x1 load-enable multiplexer of the rows_wait holding bit
spare_39_aoi22 A1 pin u_registers.u_bridge.u_hold_gate.u_icg/ENA
spare_39_aoi22 A2 net rows_wait_load_inverse
spare_39_aoi22 B1 net hold_keep
spare_39_aoi22 B2 net rows_wait_hold_inverse
spare_39_aoi22 Y net rows_wait_hold_next

function spare_39_flop0 SDFHx1 u_registers.u_bridge.wait_hold[0] (rows_wait) on mc_clk
spare_39_flop0 D net rows_wait_hold_next
spare_39_flop0 QN net rows_wait_hold_inverse

function spare_38_nand0 NAND2x1 inverse of the output_wait value to load, an inverter with both inputs on it
spare_38_nand0 A net output_wait
spare_38_nand0 B net output_wait
spare_38_nand0 Y net output_wait_load_inverse

function spare_38_aoi22 AOI22x1 load-enable multiplexer of the output_wait holding bit
spare_38_aoi22 A1 pin u_registers.u_bridge.u_hold_gate.u_icg/ENA
spare_38_aoi22 A2 net output_wait_load_inverse
spare_38_aoi22 B1 net hold_keep
spare_38_aoi22 B2 net output_wait_hold_inverse
spare_38_aoi22 Y net output_wait_hold_next

function spare_38_flop0 SDFHx1 u_registers.u_bridge.wait_hold[1] (output_wait) on mc_clk
spare_38_flop0 D net output_wait_hold_next
spare_38_flop0 QN net output_wait_hold_inverse

# copies on pclk, loaded with copy_busy
# the status gate's enable (status_capture, or either domain in reset) selects, and while it is high the
# D input of status_ack equals apb_rst_n, so together with mc_alive it gives the clear of copy_busy
# spare_45 and spare_44 are one group pitch below the holding bits
function spare_39_inv1 INVx2 copies keep their value, shared with spare_44
spare_39_inv1 A pin u_registers.u_status_gate.u_icg/ENA
spare_39_inv1 Y net copy_keep

function spare_45_nor0 NOR2x1 rows_wait holding bit while the mc_clk side is up
spare_45_nor0 A pin u_registers.u_mc_alive_sync.sync_stage2$_DFF_P_/QN
spare_45_nor0 B net rows_wait_hold_inverse
spare_45_nor0 Y net rows_wait_hold_alive

function spare_45_nand0 NAND2x1 inverse of the rows_wait value to capture, cleared in either reset
spare_45_nand0 A pin u_registers.status_ack$_DFF_P_/D
spare_45_nand0 B net rows_wait_hold_alive
spare_45_nand0 Y net rows_wait_copy_load_inverse

function spare_45_aoi22 AOI22x1 load-enable multiplexer of the rows_wait copy
spare_45_aoi22 A1 pin u_registers.u_status_gate.u_icg/ENA
spare_45_aoi22 A2 net rows_wait_copy_load_inverse
spare_45_aoi22 B1 net copy_keep
spare_45_aoi22 B2 net rows_wait_copy_inverse
spare_45_aoi22 Y net rows_wait_copy_next

function spare_45_flop1 SDFHx1 u_registers.copy_wait[0] (rows_wait) on pclk
spare_45_flop1 D net rows_wait_copy_next
spare_45_flop1 QN net rows_wait_copy_inverse

function spare_44_nor0 NOR2x1 output_wait holding bit while the mc_clk side is up
spare_44_nor0 A pin u_registers.u_mc_alive_sync.sync_stage2$_DFF_P_/QN
spare_44_nor0 B net output_wait_hold_inverse
spare_44_nor0 Y net output_wait_hold_alive

function spare_44_nand0 NAND2x1 inverse of the output_wait value to capture, cleared in either reset
spare_44_nand0 A pin u_registers.status_ack$_DFF_P_/D
spare_44_nand0 B net output_wait_hold_alive
spare_44_nand0 Y net output_wait_copy_load_inverse

function spare_44_aoi22 AOI22x1 load-enable multiplexer of the output_wait copy
spare_44_aoi22 A1 pin u_registers.u_status_gate.u_icg/ENA
spare_44_aoi22 A2 net output_wait_copy_load_inverse
spare_44_aoi22 B1 net copy_keep
spare_44_aoi22 B2 net output_wait_copy_inverse
spare_44_aoi22 Y net output_wait_copy_next

function spare_44_flop1 SDFHx1 u_registers.copy_wait[1] (output_wait) on pclk
spare_44_flop1 D net output_wait_copy_next
spare_44_flop1 QN net output_wait_copy_inverse

# read data
# apb_prdata is registered in the setup phase and its flops keep their base inputs, so each new read
# data bit is registered on a pclk spare from the same decode and ORed with the base bit at the port
# the D inputs of apb_pready, apb_pslverr and write_pending give a read that succeeds in this cycle
# (apb_rst_n, respond, not pwrite, not error), and such a read is to one of the seven registers, so
# paddr[4:2] alone tells ID (000) from STATUS (010)
function spare_40_nor0 NOR2x1 neither an error nor a write
spare_40_nor0 A pin u_registers.apb_pslverr$_SDFF_PP0_/D
spare_40_nor0 B pin u_registers.write_pending$_SDFF_PP0_/D
spare_40_nor0 Y net neither_error_nor_write

function spare_40_nand0 NAND2x1 no successful read this cycle
spare_40_nand0 A pin u_registers.apb_pready$_SDFF_PP0_/D
spare_40_nand0 B net neither_error_nor_write
spare_40_nand0 Y net read_strobe_inverse

function spare_40_nor1 NOR2x1 paddr bits 4 and 2 low
spare_40_nor1 A pin apb_paddr[4]
spare_40_nor1 B pin apb_paddr[2]
spare_40_nor1 Y net address_4_2_clear

function spare_40_nand1 NAND2x1 paddr is not STATUS
spare_40_nand1 A net address_4_2_clear
spare_40_nand1 B pin apb_paddr[3]
spare_40_nand1 Y net status_address_inverse

function spare_40_ao22 AO22x1 no successful STATUS read, an OR2 with each pair of inputs joined
spare_40_ao22 A1 net read_strobe_inverse
spare_40_ao22 A2 net read_strobe_inverse
spare_40_ao22 B1 net status_address_inverse
spare_40_ao22 B2 net status_address_inverse
spare_40_ao22 Y net status_read_inverse

function spare_40_aoi22 AOI22x1 successful read with paddr bit 3 low, a NOR2 with each pair of inputs joined
spare_40_aoi22 A1 net read_strobe_inverse
spare_40_aoi22 A2 net read_strobe_inverse
spare_40_aoi22 B1 pin apb_paddr[3]
spare_40_aoi22 B2 pin apb_paddr[3]
spare_40_aoi22 Y net read_address_3_low

function spare_39_ao22 AO22x1 successful ID read, an AND2 with B1 and B2 on the tie
spare_39_ao22 A1 net read_address_3_low
spare_39_ao22 A2 net address_4_2_clear
spare_39_ao22 Y net id_read_next

function spare_40_flop1 SDFHx1 u_registers.revision_prdata[0] (ID bit 0) on pclk
spare_40_flop1 D net id_read_next
spare_40_flop1 QN net id_read_inverse

function spare_39_nor0 NOR2x1 STATUS bit 1 of a successful STATUS read
spare_39_nor0 A net status_read_inverse
spare_39_nor0 B net rows_wait_copy_inverse
spare_39_nor0 Y net rows_wait_read_next

function spare_39_flop1 SDFHx1 u_registers.revision_prdata[1] (STATUS bit 1) on pclk
spare_39_flop1 D net rows_wait_read_next
spare_39_flop1 QN net rows_wait_read_inverse

function spare_39_nor1 NOR2x1 STATUS bit 2 of a successful STATUS read
spare_39_nor1 A net status_read_inverse
spare_39_nor1 B net output_wait_copy_inverse
spare_39_nor1 Y net output_wait_read_next

function spare_38_flop1 SDFHx1 u_registers.revision_prdata[2] (STATUS bit 2) on pclk
spare_38_flop1 D net output_wait_read_next
spare_38_flop1 QN net output_wait_read_inverse

# read data ports, each the base bit or the new one, from the two inverted flop outputs
function spare_40_oai21 OAI21x1 apb_prdata[0], a NAND2 with A2 on the tie
spare_40_oai21 A1 pin u_registers.apb_prdata[0]$_SDFF_PP0_/QN
spare_40_oai21 B net id_read_inverse
spare_40_oai21 Y port apb_prdata[0]

function spare_39_nand1 NAND2x1 apb_prdata[1]
spare_39_nand1 A pin u_registers.apb_prdata[1]$_SDFF_PP0_/QN
spare_39_nand1 B net rows_wait_read_inverse
spare_39_nand1 Y port apb_prdata[1]

function spare_38_nand1 NAND2x1 apb_prdata[2]
spare_38_nand1 A pin u_registers.apb_prdata[2]$_SDFF_PP0_/QN
spare_38_nand1 B net output_wait_read_inverse
spare_38_nand1 Y port apb_prdata[2]
