# Mutants of the RTL lines that the ECO changes, for make eco-mutants
# Each row: name, file, text on exactly one line of the patched file, the text that replaces it, the change.
address	rtl/ejs_pkg.sv	ADDR_VALVE_TIMING = 8'h0A	ADDR_VALVE_TIMING = 8'h0B	register decoded at 0x0B
lead_reset	rtl/reg_file.sv	valve_lead <= 3'd0;	valve_lead <= 3'd1;	lead resets to 1
lead_field	rtl/reg_file.sv	valve_lead <= reg_wdata[2:0];	valve_lead <= reg_wdata[10:8];	lead written from the lag's bits
lag_field	rtl/reg_file.sv	valve_lag <= reg_wdata[10:8];	valve_lag <= reg_wdata[2:0];	lag written from the lead's bits
read_fields	rtl/reg_file.sv	{21'd0, valve_lag, 5'd0, valve_lead}	{21'd0, valve_lead, 5'd0, valve_lag}	fields swapped on read
held_lead	rtl/obj_decide.sv	held_lead <= valve_lead;	held_lead <= 3'd0;	held lead loaded with 0
held_lag	rtl/obj_decide.sv	held_lag <= valve_lag;	held_lag <= valve_lead;	held lag loaded with the lead
generator_lead	rtl/obj_decide.sv	generator_lead <= held_lead;	generator_lead <= 3'd0;	generator lead loaded with 0
generator_lag	rtl/obj_decide.sv	generator_lag <= held_lag;	generator_lag <= valve_lag;	generator lag taken from the register, not the held object
next_lead	rtl/obj_decide.sv	win_lead <= generator_lead;	win_lead <= held_lead;	later windows take the held object's lead
next_lag	rtl/obj_decide.sv	win_lag <= generator_lag;	win_lag <= held_lag;	later windows take the held object's lag
first_lead	rtl/obj_decide.sv	win_lead <= held_lead;	win_lead <= 3'd0;	first window sent without its lead
first_lag	rtl/obj_decide.sv	win_lag <= held_lag;	win_lag <= 3'd0;	first window sent without its lag
start_sign	rtl/win_queue.sv	win_start - {8'd0, win_lead}	win_start + {8'd0, win_lead}	lead added to the start
end_sign	rtl/win_queue.sv	win_end + {8'd0, win_lag}	win_end - {8'd0, win_lag}	lag taken from the end
widened_or	rtl/win_queue.sv	(win_lead != 3'd0) | (win_lag != 3'd0)	(win_lead != 3'd0) & (win_lag != 3'd0)	window counted as widened only with both a lead and a lag
widened_lag	rtl/win_queue.sv	(win_lead != 3'd0) | (win_lag != 3'd0)	(win_lead != 3'd0)	window counted as widened only with a lead
flag_always	rtl/win_queue.sv	r_widened <= widened;	r_widened <= 1'b1;	clamp on for every insert, also at lead and lag 0
flag_never	rtl/win_queue.sv	s_widened <= r_widened;	s_widened <= 1'b0;	clamp off for every insert
bound_offset	rtl/win_queue.sv	rel_bound(s_line, -13'sd1)	rel_bound(s_line, 13'sd2)	clamp bound two lines ahead instead of one behind
slot_past	rtl/win_queue.sv	start_past[i] = rel_at_most(slot_start, start_above, c_bound_past);	start_past[i] = ~rel_at_most(slot_start, start_above, c_bound_past);	queued start judged past when it lies ahead
new_past	rtl/win_queue.sv	rel_at_most(c_start, c_start >= c_wrap_line, c_bound_past)	rel_at_most(c_start, c_start < c_wrap_line, c_bound_past)	new start compared on the wrong side of the wrap line
merged_pick	rtl/win_queue.sv	(|extends_start) ? (|(extends_start & start_past)) : new_start_past	(|extends_start) ? new_start_past : (|(extends_start & start_past))	merged start judged by the wrong window
clamp_and	rtl/win_queue.sv	(c_widened & merged_past) ? c_line : merged_start	(c_widened | merged_past) ? c_line : merged_start	clamp when widened or past, not both
clamp_line	rtl/win_queue.sv	assign c_line = c_wrap_line ^ 11'h400;	assign c_line = c_wrap_line;	start clamped to the wrap line, 1,024 lines away
clamp_bypass	rtl/win_queue.sv	k_window <= {put_start, merged_end};	k_window <= {merged_start, merged_end};	clamped start not written
