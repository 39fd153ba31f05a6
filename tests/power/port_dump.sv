// Writes the ports of the device under test as VCD, to the file that +ports names.
module port_dump;

  string file;

  initial begin
    if ($value$plusargs("ports=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, dut);
    end
  end

endmodule
