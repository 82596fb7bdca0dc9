# ------------------------------------------------------------------
# mutant_top_17.sed: top mutant 17, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_engine_ring_node.sv: '!acknowledge_q' inverted in 'request_sync && !acknowledge_q' for codewords_q only
/^      codewords_q  <= copy_codewords;$/d
/^      rollbacks_q  <= copy_rollbacks;$/{n;s/^    end$/    end else if (request_sync \&\& acknowledge_q) begin\n      codewords_q  <= copy_codewords;\n    end/}
