# Scheduled clock offsets of the top, in ps against the mean arrival at the registers. Each
# entry is a pin or instance pattern, its offset and its reason, and the skew schedule note
# gives the paths. The clock tree script builds them, and the layout checks take them out of
# the skew.
set skew_schedule {
  {u_bank_array.*.u_memory/rclk -40 "bank read clock early: the read stage holds the 218 ps access and four mux levels in one cycle"}
  {u_bank_array.*.u_memory/wclk -40 "bank write clock early: pays the SRAM's 50 ps hold at its write pins without hold buffers"}
  {u_payload_output.*.u_memory/clk -40 "payload buffer clock early: pays the SRAM's hold at its write pins like the banks"}
  {u_read_rotator.partition_* 30 "read register late: the read stage holds the access and four mux levels on wires that couple to their neighbors, and the read register reaches the partitions with over 200 ps of their budgets to spare"}
  {u_write_rotator.bank_data* 30 "write register late: the inverse stage holds four mux levels from the write-align register, and the write register reaches the bank pins with slack to spare"}
  {u_sequencer.read_rotation* -40 "rotation select early: each bit drives 2,048 mux selects of the read rotator across the bank array, and under crosstalk its buffer tree is the longest part of the read stage"}
  {u_sequencer.read_column_mode* -40 "slice select early: drives 2,048 mux selects of the read rotator, like the rotation selects"}
  {u_sequencer.write_rotation* -40 "inverse rotation select early: each bit drives the write rotator's mux selects across the bank array ahead of the write register"}
  {u_sequencer.write_column_mode* -40 "inverse slice select early: drives the write rotator's slice selects, like the inverse rotation selects"}
  {u_fill.u_writer.captured_rotation* -40 "fill rotation select early: drives the fill rotation's mux selects in front of the bank writer's data registers"}
  {u_fill.first_flags* 30 "fill first-codeword flags late: they take the codeword-start check of all eight heads across the corner region, and the paths that they start had over 500 ps of setup to spare under the crosstalk forecast on route-36"}
  {u_fill.first_write* 30 "fill first writes late: the same check, and the paths that they start had over 500 ps to spare on route-36"}
  {u_fill.fill_slot* 30 "fill slot late: the same check, and the paths that it starts had over 300 ps to spare on route-36"}
}
