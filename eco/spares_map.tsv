# FRAME STATUS FROM SPARE CELLS
# One row a cell: its pins and the nets they join. A net is a new net of the
# fix (eco_*), the group's tie net (lo, hi), or INSTANCE/PIN for the release
# net on that pin. Inputs that are not named keep their tie, so a tie cell
# that holds an input of a used gate is used too. Rows of release cells
# reconnect the pins they name.
# instance	function	connections	content
spare_066_tie_hi	TIEHI	H=hi	B of spare_066_oai21, B1 of spare_066_ao22
spare_066_tie_lo	TIELO	L=lo	B2 of spare_066_ao22
spare_073_tie_hi	TIEHI	H=hi	A2 of spare_073_aoi21, B of spare_073_oai21, B1 of spare_073_ao22
spare_073_tie_lo	TIELO	L=lo	B2 of spare_073_ao22
spare_074_tie_hi	TIEHI	H=hi	B of spare_074_oai21
spare_078_nor2	NOR2	A=u_ring.frame_op[0]$_DFFE_PP_/QN B=u_ring.frame_broadcast$_DFFE_PP_/QN Y=eco_read_broadcast	frame_op[0] & frame_broadcast
spare_073_aoi21	NOR2, A2 high	A1=u_ring.position[1]$_DFFE_PP_/QN B=u_ring.position[0]$_DFFE_PP_/QN Y=eco_position_full	position == 3
spare_073_nor2	NOR2	A=u_ring.in_frame$_SDFF_PP0_/QN B=u_ring.frame_addressed$_DFFE_PP_/QN Y=eco_frame_open	in_frame & frame_addressed
spare_073_oai21	NOR2, B high	A1=u_ring.in_frame$_SDFF_PP0_/D A2=_075716_/Y Y=eco_idle_write_read	!(ring_in_valid & !ring_reset) & !frame_op[1]
spare_074_oai21	NOR2, B high	A1=eco_position_full A2=eco_read_broadcast Y=eco_frame_short	position != 3 & !(frame_op[0] & frame_broadcast)
spare_073_ao22	AND2, B1 high	A1=eco_frame_short A2=eco_frame_open B2=lo Y=eco_frame_short_open	frame_short & in_frame & frame_addressed
spare_074_nand2	NAND2	A=eco_frame_short_open B=eco_idle_write_read Y=eco_frame_cut_now_n	!(a write or read for this slice ends before its third byte)
spare_074_aoi21	AOI21	A1=eco_frame_cut_n A2=eco_frame_cut_now_n B=u_ring.u_rst_sync.stage2$_DFF_P_/QN Y=eco_frame_cut_next	!ring_reset & (frame_cut | frame cut now)
spare_074_flop_b	SDFH	CLK=u_ring.in_frame$_SDFF_PP0_/CLK D=eco_frame_cut_next SE=u_ring.g_entry[21].g_stored.value[1]$_DFFE_PP_/SE SI=u_ring.g_entry[21].g_stored.value[1]$_DFFE_PP_/SI QN=eco_frame_cut_n	frame_cut on the parser's clk_ring leaf, chain 4
spare_066_nor2	NOR2	A=_047414_/Y B=_047567_/Y Y=eco_address_c_partial	address[4:1] == 1 & address[7] & !address[5]
spare_066_oai21	NOR2, B high	A1=u_ring.address[0]$_DFFE_PP_/QN A2=u_ring.address[6]$_DFFE_PP_/QN Y=eco_address_ends	address[0] & address[6]
spare_066_ao22	AND2, B1 high	A1=eco_address_c_partial A2=eco_address_ends B2=lo Y=eco_address_status	address == 0xC3
spare_066_nand2	NAND2	A=_047382_/Y B=eco_address_status Y=eco_status_read_n	!(read_now & address == 0xC3)
spare_074_nor2	NOR2	A=eco_status_read_n B=eco_frame_cut_n Y=eco_status_bit0	read of 0xC3 with frame_cut set
spare_074_xor2	XOR2	A=u_ring.ring_out_data[0]$_DFFE_PP_/D B=eco_status_bit0 Y=eco_out_data0	ring_out_data[0] next, bit 0 of 0xC3 added
spare_074_xnor2	XNOR2	A=u_ring.ring_out_data[4]$_DFFE_PP_/D B=eco_status_read_n Y=eco_out_data4	ring_out_data[4] next, revision bit added
u_ring.ring_out_data[0]$_DFFE_PP_	reconnect	D=eco_out_data0	bit 0 through the status term
u_ring.ring_out_data[4]$_DFFE_PP_	reconnect	D=eco_out_data4	bit 4 through the status term
u_ring.g_entry[21].g_stored.value[1]$_DFFE_PP_	reconnect	SI=eco_frame_cut_n	chain 4 continues after frame_cut
