# Faults of the 512-word alignment buffer, planted in the build's copy
# Each must make the bench fail.
[[fault]]
name = "write_address_bit8_dropped"
build = "sed -i -e 's/\\.a_addr     (write_count\\[8:0\\]),/.a_addr     ({1'\"'\"'b0, write_count[7:0]}),/' build/a512/src/rtl/cru_align_a512.sv"
fails = "bench"

[[fault]]
name = "read_address_bit8_dropped"
build = "sed -i -e 's/\\.b_addr     (target4\\[8:0\\]),/.b_addr     ({1'\"'\"'b0, target4[7:0]}),/' build/a512/src/rtl/cru_align_a512.sv"
fails = "bench"

[[fault]]
name = "count_wraps_at_512"
build = "sed -i -e \"s/write_count <= write_count + 10'd1;/write_count <= {1'b0, write_count[8:0] + 9'd1};/\" build/a512/src/rtl/cru_align_a512.sv"
fails = "bench"

[[fault]]
name = "target_wraps_at_512"
build = "sed -i -e \"s/target1 <= write_count + 10'd3 - {1'b0, offset};/target1 <= (write_count + 10'd3 - {1'b0, offset}) \\& 10'h1FF;/\" build/a512/src/rtl/cru_align_a512.sv"
fails = "bench"

[[fault]]
name = "bound_at_255"
build = "sed -i -e \"s/fill != 9'd511/fill != 9'd255/\" build/a512/src/rtl/cru_align_a512.sv"
fails = "bench"

[[fault]]
name = "live_count_held_at_256"
build = "sed -i -e \"s/10'd512/10'd256/g\" build/a512/src/rtl/cru_align_a512.sv"
fails = "bench"

[[fault]]
name = "offset_bit8_lost"
build = "sed -i -e \"s/offset <= hold_wdata\\[8:0\\];/offset <= {1'b0, hold_wdata[7:0]};/\" build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "bist_addr8_not_at_buffer"
build = "sed -i -e \"s/\\.bist_addr   (mem_addr),/.bist_addr   ({1'b0, mem_addr[7:0]}),/\" build/a512/src/rtl/xpic_cru_a512.sv"
fails = "bench"

# Faults of the flag and of the mark, planted as in 1.2
[[fault]]
name = "clear_wins"
build = "sed -i -e 's/end else if (lock_fall) begin/end else if (lock_fall \\&\\& !clear_lost) begin/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "any_write_clears"
build = "sed -i -e 's/ \\& hold_wdata\\[4\\];/;/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "clear_lost_in_bist"
build = "sed -i -e 's/assign clear_lost = write/assign clear_lost = write \\& ~bist_active/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "old_id"
build = "sed -i -e \"s/24'h584303/24'h584302/\" build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "reads_clear"
build = "sed -i -e 's/assign clear_lost = write \\& (hold_addr == ADDR_STATUS) \\& hold_wdata\\[4\\];/assign clear_lost = access \\& (hold_addr == ADDR_STATUS) \\& (hold_wdata[4] | ~hold_write);/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "mask_token_slot_only"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else begin/' build/a512/src/rtl/cru_phase_est_a512.sv"
fails = "bench"

[[fault]]
name = "mark_never_cleared"
build = "sed -i -e \"s/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (1'b0) begin/\" build/a512/src/rtl/cru_phase_est_a512.sv"
fails = "bench"

[[fault]]
name = "mark_cleared_by_bubble"
build = "sed -i -e 's/end else if (stage_valid\\[9\\] \\&\\& !bist_active) begin/end else if (!bist_active) begin/' build/a512/src/rtl/cru_phase_est_a512.sv"
fails = "bench"

[[fault]]
name = "mark_clear_wins"
build = "sed -i -e 's/end else if (tok_run \\&\\& tok_age == LOCK_LOAD) begin/end else if (tok_run \\&\\& tok_age == LOCK_LOAD \\&\\& !(stage_valid[9] \\&\\& !bist_active)) begin/' build/a512/src/rtl/cru_phase_est_a512.sv"
fails = "bench"

[[fault]]
name = "mark_gated_clock"
build = "sed -i -e '/slot was processed with the old set/{n;s/posedge clk or/posedge gclk or/;}' build/a512/src/rtl/cru_phase_est_a512.sv"
fails = "bench"

# Faults of the register port's reset domains, the slicer grid and the set
# attach, planted in the build's copy. Each undoes one part of the change
# that made revision 1.2's layout anew, and must make the bench fail.
[[fault]]
name = "handshake_in_main_reset"
build = "sed -i -e 's/(port_rst_n),$/(core_rst_n),/' build/a512/src/rtl/xpic_cru_a512.sv"
fails = "bench"

[[fault]]
name = "read_hold_in_main_reset"
build = "sed -i -e '/posedge read_clk or negedge port_rst_n/{s/port_rst_n/rst_n/;n;s/port_rst_n/rst_n/;}' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "table_read_in_main_reset"
build = "sed -i -e \"/always_ff @(posedge read_clk) begin/{s/read_clk)/read_clk or negedge rst_n)/;n;s/table_rq <= mem_dout;/if (!rst_n) table_rq <= 32'd0; else table_rq <= mem_dout;/;}\" -e '/always_ff @(posedge clk) begin/{N;N;/read_load <= 1.b0;/{s/posedge clk)/posedge clk or negedge rst_n)/;s/!srst_n/!rst_n/;};}' build/a512/src/rtl/cru_carrier_a512.sv"
fails = "bench"

[[fault]]
name = "access_during_main_reset"
build = "sed -i -e 's/assign access = req_s2 \\& ~busy \\& run_d2;/assign access = req_s2 \\& ~busy;/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "attach_blocked_in_bist"
build = "sed -i -e 's/assign mark_ok = armed \\& ~travelling;/assign mark_ok = armed \\& ~travelling \\& ~bist_active;/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "take_blocked_in_bist"
build = "sed -i -e 's/assign mark_take = mark;/assign mark_take = mark \\& ~bist_active;/' build/a512/src/rtl/cru_regs_a512.sv"
fails = "bench"

[[fault]]
name = "grid_without_headroom"
build = "sed -e 's/^module cru_slicer /module cru_slicer_a512 /' rtl/cru_slicer.sv > build/a512/src/rtl/cru_slicer_a512.sv"
fails = "bench"

[[fault]]
name = "phase_error_unscaled"
build = "sed -i -e 's/    \\.SHIFT (6),/    .SHIFT (8),/' build/a512/src/rtl/cru_carrier_a512.sv"
fails = "bench"

[[fault]]
name = "lms_step_unscaled"
build = "sed -i -e 's/    \\.PRE       (4),/    .PRE       (2),/' build/a512/src/rtl/cru_tap_a512.sv"
fails = "bench"
