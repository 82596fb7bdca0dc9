# ------------------------------------------------------------------
# mutant_9.sed: engine mutant 9, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_engine_counters.sv: bit 22 of the copy_iterations load value stuck at 0
/^      copy_rollbacks  <= rollbacks_q;$/{n;s/^    end$/    end\n    copy_iterations[22] <= 1'b0;/}
