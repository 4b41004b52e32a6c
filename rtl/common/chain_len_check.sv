// Chain length check
module chain_len_check #(
  parameter int CHAIN_LEN = 0
) ();

  // Stop elaboration for an unsupported chain length. The missing module is
  // there as well because Verilator only warns on $fatal under -Wno-fatal.
  if (CHAIN_LEN != 7 && CHAIN_LEN != 8) begin : g_unsupported
    $fatal(1, "CHAIN_LEN must be 7 or 8");
    chain_len_must_be_7_or_8 unsupported ();
  end

endmodule
