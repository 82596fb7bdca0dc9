# ------------------------------------------------------------------
# mutant_ring_race.sed: ring reset race, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/top/bfd_ring_master.sv: the write select, value and copy flag taken from write_start, which carries the asynchronous hold
s/^    if (write_decision) begin$/    if (write_start) begin/
s/^\(    copy_valid_q <= core_ready_sync & \)~request_q\( & (copy_valid_q | copy_load);\)$/\1~write_start\2/
