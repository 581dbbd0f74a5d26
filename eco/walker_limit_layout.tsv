# ---------------------------------------------------------------
# walker_limit_layout.tsv  Walker limit as a patch of the routed partition
# ---------------------------------------------------------------

# Steps of the layout stage, a tab-separated line each. Net and cell
# names are those of route-bank-5's routed database, so the patch holds
# only on that start. scripts/eco_patch.py proves it before the layout
# stage applies it.

# Walker history and idle slots
net	eco_walker_history_1
net	eco_walker_history_2
net	eco_walker_history_3
net	eco_walker_history_4
net	eco_walker_idle_slots_0
net	eco_walker_idle_slots_1
flop	u_issue.walker_history\[1\]$_SDFF_PP0_	DFFHQNx1_ASAP7_75t_L	port:clk	eco_walker_history_1
flop	u_issue.walker_history\[2\]$_SDFF_PP0_	DFFHQNx1_ASAP7_75t_L	port:clk	eco_walker_history_2
flop	u_issue.walker_history\[3\]$_SDFF_PP0_	DFFHQNx2_ASAP7_75t_L	port:clk	eco_walker_history_3
flop	u_issue.walker_history\[4\]$_SDFF_PP0_	DFFHQNx1_ASAP7_75t_L	port:clk	eco_walker_history_4
flop	u_issue.walker_idle_slots\[0\]$_SDFFE_PP1P_	DFFHQNx1_ASAP7_75t_L	port:clk	eco_walker_idle_slots_0
flop	u_issue.walker_idle_slots\[1\]$_SDFFE_PP1P_	DFFHQNx1_ASAP7_75t_L	port:clk	eco_walker_idle_slots_1

# Held walker row write
net	eco_tag_write_hold_net
cell	eco_tag_write_hold	NOR2x2_ASAP7_75t_L
connect	eco_tag_write_hold	A	eco_walker_history_3
connect	eco_tag_write_hold	B	_09897_
connect	eco_tag_write_hold	Y	eco_tag_write_hold_net
net	eco_tag_write_free_net
cell	eco_tag_write_free	OR2x4_ASAP7_75t_L
connect	eco_tag_write_free	A	eco_walker_history_3
connect	eco_tag_write_free	B	_09897_
connect	eco_tag_write_free	Y	eco_tag_write_free_net
net	eco_write_now_inverted_net
cell	eco_write_now_inverted	OR2x2_ASAP7_75t_L
connect	eco_write_now_inverted	A	_09897_
connect	eco_write_now_inverted	B	eco_tag_write_hold_net
connect	eco_write_now_inverted	Y	eco_write_now_inverted_net
connect	_48533_	A	eco_write_now_inverted_net
connect	_48535_	A	eco_write_now_inverted_net
net	eco_grant_write_free_net
cell	eco_grant_write_free	OA21x2_ASAP7_75t_L
connect	eco_grant_write_free	A1	_09897_
connect	eco_grant_write_free	A2	eco_tag_write_hold_net
connect	eco_grant_write_free	B	eco_walker_history_1
connect	eco_grant_write_free	Y	eco_grant_write_free_net
connect	_44986_	E	eco_grant_write_free_net
net	eco_write_request_net
cell	eco_write_request	OR2x2_ASAP7_75t_L
connect	eco_write_request	A	net5295
connect	eco_write_request	B	eco_tag_write_hold_net
connect	eco_write_request	Y	eco_write_request_net
connect	_67685_	A	eco_write_request_net

# Write stage set and valid
net	eco_write_stage_set_0_inverted_net
cell	eco_write_stage_set_0_inverted	AO22x2_ASAP7_75t_L
connect	eco_write_stage_set_0_inverted	A1	eco_tag_write_hold_net
connect	eco_write_stage_set_0_inverted	A2	_08804_
connect	eco_write_stage_set_0_inverted	B1	eco_tag_write_free_net
connect	eco_write_stage_set_0_inverted	B2	_00192_
connect	eco_write_stage_set_0_inverted	Y	eco_write_stage_set_0_inverted_net
net	eco_write_stage_set_0_net
cell	eco_write_stage_set_0	INVx4_ASAP7_75t_L
connect	eco_write_stage_set_0	A	eco_write_stage_set_0_inverted_net
connect	eco_write_stage_set_0	Y	eco_write_stage_set_0_net
connect	_44685_	A2	eco_write_stage_set_0_net
connect	_41526_	B1	eco_write_stage_set_0_net
connect	_42471_	A1	eco_write_stage_set_0_net
connect	_42558_	B1	eco_write_stage_set_0_net
connect	_43150_	B1	eco_write_stage_set_0_net
connect	_44685_	A3	eco_write_stage_set_0_net
connect	_41526_	A1	eco_write_stage_set_0_inverted_net
connect	_42471_	B1	eco_write_stage_set_0_inverted_net
connect	_42558_	A1	eco_write_stage_set_0_inverted_net
connect	_43150_	A1	eco_write_stage_set_0_inverted_net
connect	_44685_	B2	eco_write_stage_set_0_inverted_net
net	eco_write_stage_set_1_inverted_net
cell	eco_write_stage_set_1_inverted	AO22x2_ASAP7_75t_L
connect	eco_write_stage_set_1_inverted	A1	eco_tag_write_hold_net
connect	eco_write_stage_set_1_inverted	A2	_08805_
connect	eco_write_stage_set_1_inverted	B1	eco_tag_write_free_net
connect	eco_write_stage_set_1_inverted	B2	_00193_
connect	eco_write_stage_set_1_inverted	Y	eco_write_stage_set_1_inverted_net
net	eco_write_stage_set_1_net
cell	eco_write_stage_set_1	INVx4_ASAP7_75t_L
connect	eco_write_stage_set_1	A	eco_write_stage_set_1_inverted_net
connect	eco_write_stage_set_1	Y	eco_write_stage_set_1_net
connect	_41519_	B2	eco_write_stage_set_1_net
connect	_42467_	B2	eco_write_stage_set_1_net
connect	_42549_	A2	eco_write_stage_set_1_net
connect	_42549_	A3	eco_write_stage_set_1_net
connect	_43145_	A2	eco_write_stage_set_1_net
connect	_43145_	A3	eco_write_stage_set_1_net
connect	_44683_	B2	eco_write_stage_set_1_net
connect	_41519_	A2	eco_write_stage_set_1_inverted_net
connect	_41519_	A3	eco_write_stage_set_1_inverted_net
connect	_42467_	A3	eco_write_stage_set_1_inverted_net
connect	_42549_	B1	eco_write_stage_set_1_inverted_net
connect	_43145_	B2	eco_write_stage_set_1_inverted_net
connect	_44683_	A1	eco_write_stage_set_1_inverted_net
net	eco_write_stage_set_2_inverted_net
cell	eco_write_stage_set_2_inverted	AO22x2_ASAP7_75t_L
connect	eco_write_stage_set_2_inverted	A1	eco_tag_write_hold_net
connect	eco_write_stage_set_2_inverted	A2	_08806_
connect	eco_write_stage_set_2_inverted	B1	eco_tag_write_free_net
connect	eco_write_stage_set_2_inverted	B2	_00194_
connect	eco_write_stage_set_2_inverted	Y	eco_write_stage_set_2_inverted_net
net	eco_write_stage_set_2_net
cell	eco_write_stage_set_2	INVx4_ASAP7_75t_L
connect	eco_write_stage_set_2	A	eco_write_stage_set_2_inverted_net
connect	eco_write_stage_set_2	Y	eco_write_stage_set_2_net
connect	_41520_	B1	eco_write_stage_set_2_inverted_net
connect	_42466_	B2	eco_write_stage_set_2_inverted_net
connect	_42550_	B2	eco_write_stage_set_2_inverted_net
connect	_43146_	A1	eco_write_stage_set_2_inverted_net
connect	_44682_	B2	eco_write_stage_set_2_inverted_net
connect	_41520_	A2	eco_write_stage_set_2_net
connect	_42466_	A2	eco_write_stage_set_2_net
connect	_42466_	A3	eco_write_stage_set_2_net
connect	_42550_	A2	eco_write_stage_set_2_net
connect	_43146_	B1	eco_write_stage_set_2_net
connect	_44682_	A2	eco_write_stage_set_2_net
net	eco_write_stage_set_3_inverted_net
cell	eco_write_stage_set_3_inverted	AO22x2_ASAP7_75t_L
connect	eco_write_stage_set_3_inverted	A1	eco_tag_write_hold_net
connect	eco_write_stage_set_3_inverted	A2	_08807_
connect	eco_write_stage_set_3_inverted	B1	eco_tag_write_free_net
connect	eco_write_stage_set_3_inverted	B2	_00195_
connect	eco_write_stage_set_3_inverted	Y	eco_write_stage_set_3_inverted_net
net	eco_write_stage_set_3_net
cell	eco_write_stage_set_3	INVx4_ASAP7_75t_L
connect	eco_write_stage_set_3	A	eco_write_stage_set_3_inverted_net
connect	eco_write_stage_set_3	Y	eco_write_stage_set_3_net
connect	_41532_	A2	eco_write_stage_set_3_inverted_net
connect	_41532_	A3	eco_write_stage_set_3_inverted_net
connect	_42468_	A2	eco_write_stage_set_3_inverted_net
connect	_42468_	A3	eco_write_stage_set_3_inverted_net
connect	_42566_	B1	eco_write_stage_set_3_inverted_net
connect	_43147_	B2	eco_write_stage_set_3_inverted_net
connect	_44681_	B2	eco_write_stage_set_3_inverted_net
connect	_41532_	B2	eco_write_stage_set_3_net
connect	_42468_	B2	eco_write_stage_set_3_net
connect	_44681_	A2	eco_write_stage_set_3_net
connect	_44681_	A3	eco_write_stage_set_3_net
connect	_43147_	A2	eco_write_stage_set_3_net
connect	_43147_	A3	eco_write_stage_set_3_net
connect	_42566_	A1	eco_write_stage_set_3_net
net	eco_write_stage_set_4_inverted_net
cell	eco_write_stage_set_4_inverted	AO22x2_ASAP7_75t_L
connect	eco_write_stage_set_4_inverted	A1	eco_tag_write_hold_net
connect	eco_write_stage_set_4_inverted	A2	_08808_
connect	eco_write_stage_set_4_inverted	B1	eco_tag_write_free_net
connect	eco_write_stage_set_4_inverted	B2	_00196_
connect	eco_write_stage_set_4_inverted	Y	eco_write_stage_set_4_inverted_net
net	eco_write_stage_set_4_net
cell	eco_write_stage_set_4	INVx4_ASAP7_75t_L
connect	eco_write_stage_set_4	A	eco_write_stage_set_4_inverted_net
connect	eco_write_stage_set_4	Y	eco_write_stage_set_4_net
connect	_41529_	A1	eco_write_stage_set_4_inverted_net
connect	_42469_	A3	eco_write_stage_set_4_inverted_net
connect	_42574_	B2	eco_write_stage_set_4_inverted_net
connect	_43149_	B2	eco_write_stage_set_4_inverted_net
connect	_44680_	B2	eco_write_stage_set_4_inverted_net
connect	_41529_	B1	eco_write_stage_set_4_net
connect	_42469_	B3	eco_write_stage_set_4_net
connect	_42574_	A2	eco_write_stage_set_4_net
connect	_42574_	A3	eco_write_stage_set_4_net
connect	_43149_	A2	eco_write_stage_set_4_net
connect	_43149_	A3	eco_write_stage_set_4_net
connect	_44680_	A2	eco_write_stage_set_4_net
connect	_44680_	A3	eco_write_stage_set_4_net
net	eco_write_stage_set_5_inverted_net
cell	eco_write_stage_set_5_inverted	AO22x2_ASAP7_75t_L
connect	eco_write_stage_set_5_inverted	A1	eco_tag_write_hold_net
connect	eco_write_stage_set_5_inverted	A2	_08809_
connect	eco_write_stage_set_5_inverted	B1	eco_tag_write_free_net
connect	eco_write_stage_set_5_inverted	B2	_00197_
connect	eco_write_stage_set_5_inverted	Y	eco_write_stage_set_5_inverted_net
net	eco_write_stage_set_5_net
cell	eco_write_stage_set_5	INVx4_ASAP7_75t_L
connect	eco_write_stage_set_5	A	eco_write_stage_set_5_inverted_net
connect	eco_write_stage_set_5	Y	eco_write_stage_set_5_net
connect	_41523_	B1	eco_write_stage_set_5_net
connect	_42470_	A1	eco_write_stage_set_5_net
connect	_42582_	B1	eco_write_stage_set_5_net
connect	_43151_	B1	eco_write_stage_set_5_net
connect	_44684_	A1	eco_write_stage_set_5_net
connect	_41523_	A1	eco_write_stage_set_5_inverted_net
connect	_42470_	B1	eco_write_stage_set_5_inverted_net
connect	_42582_	A1	eco_write_stage_set_5_inverted_net
connect	_43151_	A1	eco_write_stage_set_5_inverted_net
connect	_44684_	B1	eco_write_stage_set_5_inverted_net
net	eco_write_stage_valid_net
cell	eco_write_stage_valid	NAND2x2_ASAP7_75t_L
connect	eco_write_stage_valid	A	_00228_
connect	eco_write_stage_valid	B	eco_tag_write_free_net
connect	eco_write_stage_valid	Y	eco_write_stage_valid_net
net	eco_write_stage_valid_inverted_net
cell	eco_write_stage_valid_inverted	AND2x2_ASAP7_75t_L
connect	eco_write_stage_valid_inverted	A	_00228_
connect	eco_write_stage_valid_inverted	B	eco_tag_write_free_net
connect	eco_write_stage_valid_inverted	Y	eco_write_stage_valid_inverted_net
connect	_42472_	C	eco_write_stage_valid_net
connect	_41526_	C	eco_write_stage_valid_inverted_net
connect	_42558_	C	eco_write_stage_valid_inverted_net
connect	_43150_	C	eco_write_stage_valid_inverted_net
connect	_44686_	A	eco_write_stage_valid_inverted_net

# Row register inputs
net	eco_write_row_0_next_net
cell	eco_write_row_0_next	NOR2x1_ASAP7_75t_L
connect	eco_write_row_0_next	A	_09870_
connect	eco_write_row_0_next	B	eco_write_stage_set_0_inverted_net
connect	eco_write_row_0_next	Y	eco_write_row_0_next_net
connect	u_tag_pipe.write_row\[0\]$_SDFF_PP0_	D	eco_write_row_0_next_net
net	eco_write_row_1_next_net
cell	eco_write_row_1_next	NOR2x1_ASAP7_75t_L
connect	eco_write_row_1_next	A	_09870_
connect	eco_write_row_1_next	B	eco_write_stage_set_1_inverted_net
connect	eco_write_row_1_next	Y	eco_write_row_1_next_net
connect	u_tag_pipe.write_row\[1\]$_SDFF_PP0_	D	eco_write_row_1_next_net
net	eco_write_row_2_next_net
cell	eco_write_row_2_next	NOR2x1_ASAP7_75t_L
connect	eco_write_row_2_next	A	_09870_
connect	eco_write_row_2_next	B	eco_write_stage_set_2_inverted_net
connect	eco_write_row_2_next	Y	eco_write_row_2_next_net
connect	u_tag_pipe.write_row\[2\]$_SDFF_PP0_	D	eco_write_row_2_next_net
net	eco_write_row_3_next_net
cell	eco_write_row_3_next	NOR2x1_ASAP7_75t_L
connect	eco_write_row_3_next	A	_09870_
connect	eco_write_row_3_next	B	eco_write_stage_set_3_inverted_net
connect	eco_write_row_3_next	Y	eco_write_row_3_next_net
connect	u_tag_pipe.write_row\[3\]$_SDFF_PP0_	D	eco_write_row_3_next_net
net	eco_write_row_4_next_net
cell	eco_write_row_4_next	NOR2x1_ASAP7_75t_L
connect	eco_write_row_4_next	A	_09870_
connect	eco_write_row_4_next	B	eco_write_stage_set_4_inverted_net
connect	eco_write_row_4_next	Y	eco_write_row_4_next_net
connect	u_tag_pipe.write_row\[4\]$_SDFF_PP0_	D	eco_write_row_4_next_net
net	eco_write_row_5_next_net
cell	eco_write_row_5_next	NOR2x1_ASAP7_75t_L
connect	eco_write_row_5_next	A	_09870_
connect	eco_write_row_5_next	B	eco_write_stage_set_5_inverted_net
connect	eco_write_row_5_next	Y	eco_write_row_5_next_net
connect	u_tag_pipe.write_row\[5\]$_SDFF_PP0_	D	eco_write_row_5_next_net

# Walker allowed
net	eco_walker_recent_net
cell	eco_walker_recent	NAND3x1_ASAP7_75t_L
connect	eco_walker_recent	A	eco_walker_history_1
connect	eco_walker_recent	B	eco_walker_history_2
connect	eco_walker_recent	C	eco_walker_history_3
connect	eco_walker_recent	Y	eco_walker_recent_net
net	eco_walker_idle_short_net
cell	eco_walker_idle_short	OR2x2_ASAP7_75t_L
connect	eco_walker_idle_short	A	eco_walker_idle_slots_0
connect	eco_walker_idle_short	B	eco_walker_idle_slots_1
connect	eco_walker_idle_short	Y	eco_walker_idle_short_net
net	eco_walker_allowed_inverted_net
cell	eco_walker_allowed_inverted	AO21x2_ASAP7_75t_L
connect	eco_walker_allowed_inverted	A1	_20236_
connect	eco_walker_allowed_inverted	A2	eco_walker_idle_short_net
connect	eco_walker_allowed_inverted	B	eco_walker_recent_net
connect	eco_walker_allowed_inverted	Y	eco_walker_allowed_inverted_net
net	eco_walker_allowed_net
cell	eco_walker_allowed	INVx2_ASAP7_75t_L
connect	eco_walker_allowed	A	eco_walker_allowed_inverted_net
connect	eco_walker_allowed	Y	eco_walker_allowed_net

# Set checks of the tracker entries
net	eco_entry_0_set_0_differs_net
cell	eco_entry_0_set_0_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_0_set_0_differs	A	_00779_
connect	eco_entry_0_set_0_differs	B	eco_write_stage_set_0_net
connect	eco_entry_0_set_0_differs	Y	eco_entry_0_set_0_differs_net
net	eco_entry_0_set_1_differs_net
cell	eco_entry_0_set_1_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_0_set_1_differs	A	_00780_
connect	eco_entry_0_set_1_differs	B	eco_write_stage_set_1_net
connect	eco_entry_0_set_1_differs	Y	eco_entry_0_set_1_differs_net
net	eco_entry_0_set_2_differs_net
cell	eco_entry_0_set_2_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_0_set_2_differs	A	_00781_
connect	eco_entry_0_set_2_differs	B	eco_write_stage_set_2_net
connect	eco_entry_0_set_2_differs	Y	eco_entry_0_set_2_differs_net
net	eco_entry_0_set_3_differs_net
cell	eco_entry_0_set_3_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_0_set_3_differs	A	_00782_
connect	eco_entry_0_set_3_differs	B	eco_write_stage_set_3_net
connect	eco_entry_0_set_3_differs	Y	eco_entry_0_set_3_differs_net
net	eco_entry_0_set_4_differs_net
cell	eco_entry_0_set_4_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_0_set_4_differs	A	_00783_
connect	eco_entry_0_set_4_differs	B	eco_write_stage_set_4_net
connect	eco_entry_0_set_4_differs	Y	eco_entry_0_set_4_differs_net
net	eco_entry_0_set_5_differs_net
cell	eco_entry_0_set_5_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_0_set_5_differs	A	_00784_
connect	eco_entry_0_set_5_differs	B	eco_write_stage_set_5_net
connect	eco_entry_0_set_5_differs	Y	eco_entry_0_set_5_differs_net
net	eco_entry_0_set_match_0_net
cell	eco_entry_0_set_match_0	NOR3x1_ASAP7_75t_L
connect	eco_entry_0_set_match_0	A	eco_entry_0_set_0_differs_net
connect	eco_entry_0_set_match_0	B	eco_entry_0_set_1_differs_net
connect	eco_entry_0_set_match_0	C	eco_entry_0_set_2_differs_net
connect	eco_entry_0_set_match_0	Y	eco_entry_0_set_match_0_net
net	eco_entry_0_set_match_1_net
cell	eco_entry_0_set_match_1	NOR3x1_ASAP7_75t_L
connect	eco_entry_0_set_match_1	A	eco_entry_0_set_3_differs_net
connect	eco_entry_0_set_match_1	B	eco_entry_0_set_4_differs_net
connect	eco_entry_0_set_match_1	C	eco_entry_0_set_5_differs_net
connect	eco_entry_0_set_match_1	Y	eco_entry_0_set_match_1_net
net	eco_entry_0_set_busy_net
cell	eco_entry_0_set_busy	AO322x2_ASAP7_75t_L
connect	eco_entry_0_set_busy	A1	eco_write_stage_valid_net
connect	eco_entry_0_set_busy	A2	eco_entry_0_set_match_0_net
connect	eco_entry_0_set_busy	A3	eco_entry_0_set_match_1_net
connect	eco_entry_0_set_busy	B1	net11634
connect	eco_entry_0_set_busy	B2	eco_walker_allowed_inverted_net
connect	eco_entry_0_set_busy	C1	_16287_
connect	eco_entry_0_set_busy	C2	_16287_
connect	eco_entry_0_set_busy	Y	eco_entry_0_set_busy_net
connect	_44917_	A	eco_entry_0_set_busy_net
connect	_44968_	A	eco_entry_0_set_busy_net
net	eco_entry_1_set_0_differs_net
cell	eco_entry_1_set_0_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_1_set_0_differs	A	_00681_
connect	eco_entry_1_set_0_differs	B	eco_write_stage_set_0_net
connect	eco_entry_1_set_0_differs	Y	eco_entry_1_set_0_differs_net
net	eco_entry_1_set_1_differs_net
cell	eco_entry_1_set_1_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_1_set_1_differs	A	_00682_
connect	eco_entry_1_set_1_differs	B	eco_write_stage_set_1_net
connect	eco_entry_1_set_1_differs	Y	eco_entry_1_set_1_differs_net
net	eco_entry_1_set_2_differs_net
cell	eco_entry_1_set_2_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_1_set_2_differs	A	_00683_
connect	eco_entry_1_set_2_differs	B	eco_write_stage_set_2_net
connect	eco_entry_1_set_2_differs	Y	eco_entry_1_set_2_differs_net
net	eco_entry_1_set_3_differs_net
cell	eco_entry_1_set_3_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_1_set_3_differs	A	_00684_
connect	eco_entry_1_set_3_differs	B	eco_write_stage_set_3_net
connect	eco_entry_1_set_3_differs	Y	eco_entry_1_set_3_differs_net
net	eco_entry_1_set_4_differs_net
cell	eco_entry_1_set_4_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_1_set_4_differs	A	_00685_
connect	eco_entry_1_set_4_differs	B	eco_write_stage_set_4_net
connect	eco_entry_1_set_4_differs	Y	eco_entry_1_set_4_differs_net
net	eco_entry_1_set_5_differs_net
cell	eco_entry_1_set_5_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_1_set_5_differs	A	_00686_
connect	eco_entry_1_set_5_differs	B	eco_write_stage_set_5_net
connect	eco_entry_1_set_5_differs	Y	eco_entry_1_set_5_differs_net
net	eco_entry_1_set_match_0_net
cell	eco_entry_1_set_match_0	NOR3x1_ASAP7_75t_L
connect	eco_entry_1_set_match_0	A	eco_entry_1_set_0_differs_net
connect	eco_entry_1_set_match_0	B	eco_entry_1_set_1_differs_net
connect	eco_entry_1_set_match_0	C	eco_entry_1_set_2_differs_net
connect	eco_entry_1_set_match_0	Y	eco_entry_1_set_match_0_net
net	eco_entry_1_set_match_1_net
cell	eco_entry_1_set_match_1	NOR3x1_ASAP7_75t_L
connect	eco_entry_1_set_match_1	A	eco_entry_1_set_3_differs_net
connect	eco_entry_1_set_match_1	B	eco_entry_1_set_4_differs_net
connect	eco_entry_1_set_match_1	C	eco_entry_1_set_5_differs_net
connect	eco_entry_1_set_match_1	Y	eco_entry_1_set_match_1_net
net	eco_entry_1_set_busy_net
cell	eco_entry_1_set_busy	AO332x2_ASAP7_75t_L
connect	eco_entry_1_set_busy	A1	eco_write_stage_valid_net
connect	eco_entry_1_set_busy	A2	eco_entry_1_set_match_0_net
connect	eco_entry_1_set_busy	A3	eco_entry_1_set_match_1_net
connect	eco_entry_1_set_busy	B1	_16329_
connect	eco_entry_1_set_busy	B2	_16333_
connect	eco_entry_1_set_busy	B3	_16335_
connect	eco_entry_1_set_busy	C1	_21353_
connect	eco_entry_1_set_busy	C2	eco_walker_allowed_inverted_net
connect	eco_entry_1_set_busy	Y	eco_entry_1_set_busy_net
connect	_44966_	A	eco_entry_1_set_busy_net
connect	_44969_	A	eco_entry_1_set_busy_net
net	eco_entry_2_set_0_differs_net
cell	eco_entry_2_set_0_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_2_set_0_differs	A	_00583_
connect	eco_entry_2_set_0_differs	B	eco_write_stage_set_0_net
connect	eco_entry_2_set_0_differs	Y	eco_entry_2_set_0_differs_net
net	eco_entry_2_set_1_differs_net
cell	eco_entry_2_set_1_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_2_set_1_differs	A	_00584_
connect	eco_entry_2_set_1_differs	B	eco_write_stage_set_1_net
connect	eco_entry_2_set_1_differs	Y	eco_entry_2_set_1_differs_net
net	eco_entry_2_set_2_differs_net
cell	eco_entry_2_set_2_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_2_set_2_differs	A	_00585_
connect	eco_entry_2_set_2_differs	B	eco_write_stage_set_2_net
connect	eco_entry_2_set_2_differs	Y	eco_entry_2_set_2_differs_net
net	eco_entry_2_set_3_differs_net
cell	eco_entry_2_set_3_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_2_set_3_differs	A	_00586_
connect	eco_entry_2_set_3_differs	B	eco_write_stage_set_3_net
connect	eco_entry_2_set_3_differs	Y	eco_entry_2_set_3_differs_net
net	eco_entry_2_set_4_differs_net
cell	eco_entry_2_set_4_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_2_set_4_differs	A	_00587_
connect	eco_entry_2_set_4_differs	B	eco_write_stage_set_4_net
connect	eco_entry_2_set_4_differs	Y	eco_entry_2_set_4_differs_net
net	eco_entry_2_set_5_differs_net
cell	eco_entry_2_set_5_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_2_set_5_differs	A	_00588_
connect	eco_entry_2_set_5_differs	B	eco_write_stage_set_5_net
connect	eco_entry_2_set_5_differs	Y	eco_entry_2_set_5_differs_net
net	eco_entry_2_set_match_0_net
cell	eco_entry_2_set_match_0	NOR3x1_ASAP7_75t_L
connect	eco_entry_2_set_match_0	A	eco_entry_2_set_0_differs_net
connect	eco_entry_2_set_match_0	B	eco_entry_2_set_1_differs_net
connect	eco_entry_2_set_match_0	C	eco_entry_2_set_2_differs_net
connect	eco_entry_2_set_match_0	Y	eco_entry_2_set_match_0_net
net	eco_entry_2_set_match_1_net
cell	eco_entry_2_set_match_1	NOR3x1_ASAP7_75t_L
connect	eco_entry_2_set_match_1	A	eco_entry_2_set_3_differs_net
connect	eco_entry_2_set_match_1	B	eco_entry_2_set_4_differs_net
connect	eco_entry_2_set_match_1	C	eco_entry_2_set_5_differs_net
connect	eco_entry_2_set_match_1	Y	eco_entry_2_set_match_1_net
net	eco_entry_2_set_busy_net
cell	eco_entry_2_set_busy	AO322x2_ASAP7_75t_L
connect	eco_entry_2_set_busy	A1	eco_write_stage_valid_net
connect	eco_entry_2_set_busy	A2	eco_entry_2_set_match_0_net
connect	eco_entry_2_set_busy	A3	eco_entry_2_set_match_1_net
connect	eco_entry_2_set_busy	B1	_16323_
connect	eco_entry_2_set_busy	B2	net12033
connect	eco_entry_2_set_busy	C1	net8102
connect	eco_entry_2_set_busy	C2	eco_walker_allowed_inverted_net
connect	eco_entry_2_set_busy	Y	eco_entry_2_set_busy_net
connect	_44956_	A	eco_entry_2_set_busy_net
connect	_44971_	A	eco_entry_2_set_busy_net
connect	remap10325	B	eco_entry_2_set_busy_net
net	eco_entry_3_set_0_differs_net
cell	eco_entry_3_set_0_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_3_set_0_differs	A	_00485_
connect	eco_entry_3_set_0_differs	B	eco_write_stage_set_0_net
connect	eco_entry_3_set_0_differs	Y	eco_entry_3_set_0_differs_net
net	eco_entry_3_set_1_differs_net
cell	eco_entry_3_set_1_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_3_set_1_differs	A	_00486_
connect	eco_entry_3_set_1_differs	B	eco_write_stage_set_1_net
connect	eco_entry_3_set_1_differs	Y	eco_entry_3_set_1_differs_net
net	eco_entry_3_set_2_differs_net
cell	eco_entry_3_set_2_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_3_set_2_differs	A	_00487_
connect	eco_entry_3_set_2_differs	B	eco_write_stage_set_2_net
connect	eco_entry_3_set_2_differs	Y	eco_entry_3_set_2_differs_net
net	eco_entry_3_set_3_differs_net
cell	eco_entry_3_set_3_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_3_set_3_differs	A	_00488_
connect	eco_entry_3_set_3_differs	B	eco_write_stage_set_3_net
connect	eco_entry_3_set_3_differs	Y	eco_entry_3_set_3_differs_net
net	eco_entry_3_set_4_differs_net
cell	eco_entry_3_set_4_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_3_set_4_differs	A	_00489_
connect	eco_entry_3_set_4_differs	B	eco_write_stage_set_4_net
connect	eco_entry_3_set_4_differs	Y	eco_entry_3_set_4_differs_net
net	eco_entry_3_set_5_differs_net
cell	eco_entry_3_set_5_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_3_set_5_differs	A	_00490_
connect	eco_entry_3_set_5_differs	B	eco_write_stage_set_5_net
connect	eco_entry_3_set_5_differs	Y	eco_entry_3_set_5_differs_net
net	eco_entry_3_set_match_0_net
cell	eco_entry_3_set_match_0	NOR3x1_ASAP7_75t_L
connect	eco_entry_3_set_match_0	A	eco_entry_3_set_0_differs_net
connect	eco_entry_3_set_match_0	B	eco_entry_3_set_1_differs_net
connect	eco_entry_3_set_match_0	C	eco_entry_3_set_2_differs_net
connect	eco_entry_3_set_match_0	Y	eco_entry_3_set_match_0_net
net	eco_entry_3_set_match_1_net
cell	eco_entry_3_set_match_1	NOR3x1_ASAP7_75t_L
connect	eco_entry_3_set_match_1	A	eco_entry_3_set_3_differs_net
connect	eco_entry_3_set_match_1	B	eco_entry_3_set_4_differs_net
connect	eco_entry_3_set_match_1	C	eco_entry_3_set_5_differs_net
connect	eco_entry_3_set_match_1	Y	eco_entry_3_set_match_1_net
net	eco_entry_3_set_busy_net
cell	eco_entry_3_set_busy	AO332x2_ASAP7_75t_L
connect	eco_entry_3_set_busy	A1	eco_write_stage_valid_net
connect	eco_entry_3_set_busy	A2	eco_entry_3_set_match_0_net
connect	eco_entry_3_set_busy	A3	eco_entry_3_set_match_1_net
connect	eco_entry_3_set_busy	B1	_16290_
connect	eco_entry_3_set_busy	B2	_16294_
connect	eco_entry_3_set_busy	B3	_16296_
connect	eco_entry_3_set_busy	C1	_20105_
connect	eco_entry_3_set_busy	C2	eco_walker_allowed_inverted_net
connect	eco_entry_3_set_busy	Y	eco_entry_3_set_busy_net
connect	_44927_	A	eco_entry_3_set_busy_net
connect	_44970_	A	eco_entry_3_set_busy_net
net	eco_entry_4_set_0_differs_net
cell	eco_entry_4_set_0_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_4_set_0_differs	A	_00387_
connect	eco_entry_4_set_0_differs	B	eco_write_stage_set_0_net
connect	eco_entry_4_set_0_differs	Y	eco_entry_4_set_0_differs_net
net	eco_entry_4_set_1_differs_net
cell	eco_entry_4_set_1_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_4_set_1_differs	A	_00388_
connect	eco_entry_4_set_1_differs	B	eco_write_stage_set_1_net
connect	eco_entry_4_set_1_differs	Y	eco_entry_4_set_1_differs_net
net	eco_entry_4_set_2_differs_net
cell	eco_entry_4_set_2_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_4_set_2_differs	A	_00389_
connect	eco_entry_4_set_2_differs	B	eco_write_stage_set_2_net
connect	eco_entry_4_set_2_differs	Y	eco_entry_4_set_2_differs_net
net	eco_entry_4_set_3_differs_net
cell	eco_entry_4_set_3_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_4_set_3_differs	A	_00390_
connect	eco_entry_4_set_3_differs	B	eco_write_stage_set_3_net
connect	eco_entry_4_set_3_differs	Y	eco_entry_4_set_3_differs_net
net	eco_entry_4_set_4_differs_net
cell	eco_entry_4_set_4_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_4_set_4_differs	A	_00391_
connect	eco_entry_4_set_4_differs	B	eco_write_stage_set_4_net
connect	eco_entry_4_set_4_differs	Y	eco_entry_4_set_4_differs_net
net	eco_entry_4_set_5_differs_net
cell	eco_entry_4_set_5_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_4_set_5_differs	A	_00392_
connect	eco_entry_4_set_5_differs	B	eco_write_stage_set_5_net
connect	eco_entry_4_set_5_differs	Y	eco_entry_4_set_5_differs_net
net	eco_entry_4_set_match_0_net
cell	eco_entry_4_set_match_0	NOR3x1_ASAP7_75t_L
connect	eco_entry_4_set_match_0	A	eco_entry_4_set_0_differs_net
connect	eco_entry_4_set_match_0	B	eco_entry_4_set_1_differs_net
connect	eco_entry_4_set_match_0	C	eco_entry_4_set_2_differs_net
connect	eco_entry_4_set_match_0	Y	eco_entry_4_set_match_0_net
net	eco_entry_4_set_match_1_net
cell	eco_entry_4_set_match_1	NOR3x1_ASAP7_75t_L
connect	eco_entry_4_set_match_1	A	eco_entry_4_set_3_differs_net
connect	eco_entry_4_set_match_1	B	eco_entry_4_set_4_differs_net
connect	eco_entry_4_set_match_1	C	eco_entry_4_set_5_differs_net
connect	eco_entry_4_set_match_1	Y	eco_entry_4_set_match_1_net
net	eco_entry_4_set_busy_net
cell	eco_entry_4_set_busy	AO322x2_ASAP7_75t_L
connect	eco_entry_4_set_busy	A1	eco_write_stage_valid_net
connect	eco_entry_4_set_busy	A2	eco_entry_4_set_match_0_net
connect	eco_entry_4_set_busy	A3	eco_entry_4_set_match_1_net
connect	eco_entry_4_set_busy	B1	net10036
connect	eco_entry_4_set_busy	B2	_16303_
connect	eco_entry_4_set_busy	C1	_23606_
connect	eco_entry_4_set_busy	C2	eco_walker_allowed_inverted_net
connect	eco_entry_4_set_busy	Y	eco_entry_4_set_busy_net
net	eco_entry_4_set_free_net
cell	eco_entry_4_set_free	INVx2_ASAP7_75t_L
connect	eco_entry_4_set_free	A	eco_entry_4_set_busy_net
connect	eco_entry_4_set_free	Y	eco_entry_4_set_free_net
connect	_44934_	A	eco_entry_4_set_free_net
connect	_44974_	A	eco_entry_4_set_free_net
net	eco_entry_5_set_0_differs_net
cell	eco_entry_5_set_0_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_5_set_0_differs	A	_00289_
connect	eco_entry_5_set_0_differs	B	eco_write_stage_set_0_net
connect	eco_entry_5_set_0_differs	Y	eco_entry_5_set_0_differs_net
net	eco_entry_5_set_1_differs_net
cell	eco_entry_5_set_1_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_5_set_1_differs	A	_00290_
connect	eco_entry_5_set_1_differs	B	eco_write_stage_set_1_net
connect	eco_entry_5_set_1_differs	Y	eco_entry_5_set_1_differs_net
net	eco_entry_5_set_2_differs_net
cell	eco_entry_5_set_2_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_5_set_2_differs	A	_00291_
connect	eco_entry_5_set_2_differs	B	eco_write_stage_set_2_net
connect	eco_entry_5_set_2_differs	Y	eco_entry_5_set_2_differs_net
net	eco_entry_5_set_3_differs_net
cell	eco_entry_5_set_3_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_5_set_3_differs	A	_00292_
connect	eco_entry_5_set_3_differs	B	eco_write_stage_set_3_net
connect	eco_entry_5_set_3_differs	Y	eco_entry_5_set_3_differs_net
net	eco_entry_5_set_4_differs_net
cell	eco_entry_5_set_4_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_5_set_4_differs	A	_00293_
connect	eco_entry_5_set_4_differs	B	eco_write_stage_set_4_net
connect	eco_entry_5_set_4_differs	Y	eco_entry_5_set_4_differs_net
net	eco_entry_5_set_5_differs_net
cell	eco_entry_5_set_5_differs	XNOR2x1_ASAP7_75t_L
connect	eco_entry_5_set_5_differs	A	_00294_
connect	eco_entry_5_set_5_differs	B	eco_write_stage_set_5_net
connect	eco_entry_5_set_5_differs	Y	eco_entry_5_set_5_differs_net
net	eco_entry_5_set_match_0_net
cell	eco_entry_5_set_match_0	NOR3x1_ASAP7_75t_L
connect	eco_entry_5_set_match_0	A	eco_entry_5_set_0_differs_net
connect	eco_entry_5_set_match_0	B	eco_entry_5_set_1_differs_net
connect	eco_entry_5_set_match_0	C	eco_entry_5_set_2_differs_net
connect	eco_entry_5_set_match_0	Y	eco_entry_5_set_match_0_net
net	eco_entry_5_set_match_1_net
cell	eco_entry_5_set_match_1	NOR3x1_ASAP7_75t_L
connect	eco_entry_5_set_match_1	A	eco_entry_5_set_3_differs_net
connect	eco_entry_5_set_match_1	B	eco_entry_5_set_4_differs_net
connect	eco_entry_5_set_match_1	C	eco_entry_5_set_5_differs_net
connect	eco_entry_5_set_match_1	Y	eco_entry_5_set_match_1_net
net	eco_entry_5_set_busy_net
cell	eco_entry_5_set_busy	AO332x2_ASAP7_75t_L
connect	eco_entry_5_set_busy	A1	eco_write_stage_valid_net
connect	eco_entry_5_set_busy	A2	eco_entry_5_set_match_0_net
connect	eco_entry_5_set_busy	A3	eco_entry_5_set_match_1_net
connect	eco_entry_5_set_busy	B1	_16311_
connect	eco_entry_5_set_busy	B2	_16310_
connect	eco_entry_5_set_busy	B3	_16313_
connect	eco_entry_5_set_busy	C1	net8063
connect	eco_entry_5_set_busy	C2	eco_walker_allowed_inverted_net
connect	eco_entry_5_set_busy	Y	eco_entry_5_set_busy_net
connect	_44944_	A	eco_entry_5_set_busy_net
connect	_44972_	A	eco_entry_5_set_busy_net
connect	remap10323	B	eco_entry_5_set_busy_net

# Walker lookup
net	eco_walk_set_free_net
cell	eco_walk_set_free	AND2x2_ASAP7_75t_L
connect	eco_walk_set_free	A	_16058_
connect	eco_walk_set_free	B	eco_walker_allowed_net
connect	eco_walk_set_free	Y	eco_walk_set_free_net
connect	_44733_	A	eco_walk_set_free_net
connect	_44907_	B	eco_walk_set_free_net

# Walker grant
net	eco_completion_inverted_net
cell	eco_completion_inverted	XNOR2x1_ASAP7_75t_L
connect	eco_completion_inverted	A	_25983_
connect	eco_completion_inverted	B	_25984_
connect	eco_completion_inverted	Y	eco_completion_inverted_net
net	eco_entry_0_inverted_net
cell	eco_entry_0_inverted	INVx1_ASAP7_75t_L
connect	eco_entry_0_inverted	A	_25782_
connect	eco_entry_0_inverted	Y	eco_entry_0_inverted_net
net	eco_walker_pair_0_net
cell	eco_walker_pair_0	AO22x1_ASAP7_75t_L
connect	eco_walker_pair_0	A1	_25782_
connect	eco_walker_pair_0	A2	_00715_
connect	eco_walker_pair_0	B1	eco_entry_0_inverted_net
connect	eco_walker_pair_0	B2	_00813_
connect	eco_walker_pair_0	Y	eco_walker_pair_0_net
net	eco_walker_pair_1_net
cell	eco_walker_pair_1	AO22x1_ASAP7_75t_L
connect	eco_walker_pair_1	A1	_25782_
connect	eco_walker_pair_1	A2	_00519_
connect	eco_walker_pair_1	B1	eco_entry_0_inverted_net
connect	eco_walker_pair_1	B2	_00617_
connect	eco_walker_pair_1	Y	eco_walker_pair_1_net
net	eco_walker_pair_2_net
cell	eco_walker_pair_2	AO22x1_ASAP7_75t_L
connect	eco_walker_pair_2	A1	_25782_
connect	eco_walker_pair_2	A2	_00323_
connect	eco_walker_pair_2	B1	eco_entry_0_inverted_net
connect	eco_walker_pair_2	B2	_00421_
connect	eco_walker_pair_2	Y	eco_walker_pair_2_net
net	eco_entry_low_net
cell	eco_entry_low	NOR2x1_ASAP7_75t_L
connect	eco_entry_low	A	_25766_
connect	eco_entry_low	B	_25784_
connect	eco_entry_low	Y	eco_entry_low_net
net	eco_entry_walker_inverted_net
cell	eco_entry_walker_inverted	AO222x2_ASAP7_75t_L
connect	eco_entry_walker_inverted	A1	_25784_
connect	eco_entry_walker_inverted	A2	eco_walker_pair_2_net
connect	eco_entry_walker_inverted	B1	_25766_
connect	eco_entry_walker_inverted	B2	eco_walker_pair_1_net
connect	eco_entry_walker_inverted	C1	eco_entry_low_net
connect	eco_entry_walker_inverted	C2	eco_walker_pair_0_net
connect	eco_entry_walker_inverted	Y	eco_entry_walker_inverted_net
net	eco_walker_completion_net
cell	eco_walker_completion	NOR2x1_ASAP7_75t_L
connect	eco_walker_completion	A	eco_completion_inverted_net
connect	eco_walker_completion	B	eco_entry_walker_inverted_net
connect	eco_walker_completion	Y	eco_walker_completion_net
net	eco_walker_grant_inverted_net
cell	eco_walker_grant_inverted	NOR2x2_ASAP7_75t_L
connect	eco_walker_grant_inverted	A	_25759_
connect	eco_walker_grant_inverted	B	eco_walker_completion_net
connect	eco_walker_grant_inverted	Y	eco_walker_grant_inverted_net
net	eco_walker_grant_net
cell	eco_walker_grant	INVx1_ASAP7_75t_L
connect	eco_walker_grant	A	eco_walker_grant_inverted_net
connect	eco_walker_grant	Y	eco_walker_grant_net

# Register inputs
connect	u_issue.walker_history\[1\]$_SDFF_PP0_	D	eco_walker_grant_net
net	eco_walker_history_2_next_net
cell	eco_walker_history_2_next	NOR2x1_ASAP7_75t_L
connect	eco_walker_history_2_next	A	_09870_
connect	eco_walker_history_2_next	B	eco_walker_history_1
connect	eco_walker_history_2_next	Y	eco_walker_history_2_next_net
connect	u_issue.walker_history\[2\]$_SDFF_PP0_	D	eco_walker_history_2_next_net
net	eco_walker_history_3_next_net
cell	eco_walker_history_3_next	NOR2x1_ASAP7_75t_L
connect	eco_walker_history_3_next	A	_09870_
connect	eco_walker_history_3_next	B	eco_walker_history_2
connect	eco_walker_history_3_next	Y	eco_walker_history_3_next_net
connect	u_issue.walker_history\[3\]$_SDFF_PP0_	D	eco_walker_history_3_next_net
net	eco_walker_history_4_next_net
cell	eco_walker_history_4_next	NOR2x1_ASAP7_75t_L
connect	eco_walker_history_4_next	A	_09870_
connect	eco_walker_history_4_next	B	eco_walker_history_3
connect	eco_walker_history_4_next	Y	eco_walker_history_4_next_net
connect	u_issue.walker_history\[4\]$_SDFF_PP0_	D	eco_walker_history_4_next_net
net	eco_walker_write_idle_net
cell	eco_walker_write_idle	OR2x2_ASAP7_75t_L
connect	eco_walker_write_idle	A	eco_walker_history_4
connect	eco_walker_write_idle	B	_09897_
connect	eco_walker_write_idle	Y	eco_walker_write_idle_net
net	eco_idle_short_high_net
cell	eco_idle_short_high	NAND2x1_ASAP7_75t_L
connect	eco_idle_short_high	A	eco_walker_idle_slots_0
connect	eco_idle_short_high	B	eco_walker_idle_slots_1
connect	eco_idle_short_high	Y	eco_idle_short_high_net
net	eco_idle_step_1_net
cell	eco_idle_step_1	AND2x2_ASAP7_75t_L
connect	eco_idle_step_1	A	eco_walker_write_idle_net
connect	eco_idle_step_1	B	eco_idle_short_high_net
connect	eco_idle_step_1	Y	eco_idle_step_1_net
net	eco_idle_high_net
cell	eco_idle_high	INVx1_ASAP7_75t_L
connect	eco_idle_high	A	eco_walker_idle_slots_1
connect	eco_idle_high	Y	eco_idle_high_net
net	eco_idle_step_0_net
cell	eco_idle_step_0	OA21x2_ASAP7_75t_L
connect	eco_idle_step_0	A1	eco_walker_idle_slots_0
connect	eco_idle_step_0	A2	eco_idle_high_net
connect	eco_idle_step_0	B	eco_walker_write_idle_net
connect	eco_idle_step_0	Y	eco_idle_step_0_net
net	eco_idle_next_1_net
cell	eco_idle_next_1	AO21x1_ASAP7_75t_L
connect	eco_idle_next_1	A1	eco_idle_step_1_net
connect	eco_idle_next_1	A2	eco_walker_grant_inverted_net
connect	eco_idle_next_1	B	_09870_
connect	eco_idle_next_1	Y	eco_idle_next_1_net
net	eco_idle_next_0_net
cell	eco_idle_next_0	AO21x1_ASAP7_75t_L
connect	eco_idle_next_0	A1	eco_idle_step_0_net
connect	eco_idle_next_0	A2	eco_walker_grant_inverted_net
connect	eco_idle_next_0	B	_09870_
connect	eco_idle_next_0	Y	eco_idle_next_0_net
connect	u_issue.walker_idle_slots\[0\]$_SDFFE_PP1P_	D	eco_idle_next_0_net
connect	u_issue.walker_idle_slots\[1\]$_SDFFE_PP1P_	D	eco_idle_next_1_net

# Cells left without loads
dead	_44916_
dead	_44925_
dead	_44964_
dead	rebuffer9879
dead	rebuffer9880
dead	remap10292
dead	remap10293
dead	remap10294
dead	remap10335
dead	remap10336
dead	remap12853
