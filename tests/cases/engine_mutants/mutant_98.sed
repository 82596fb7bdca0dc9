# ------------------------------------------------------------------
# mutant_98.sed: engine mutant 98, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_engine_counters.sv: copy_start stuck at 1 for copy_rollbacks
/^      copy_rollbacks  <= rollbacks_q;$/{n;s/^    end$/    end\n    copy_rollbacks <= rollbacks_q;/}
