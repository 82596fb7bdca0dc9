# ------------------------------------------------------------------
# mutant_105.sed: engine mutant 105, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_engine_counters.sv: bit 12 of the failed_q count value stuck at 0
/^      rollbacks_q  <= rollbacks_q + 32'(codeword_rollbacks);$/{n;s/^    end$/    end\n    failed_q[12] <= 1'b0;/}
