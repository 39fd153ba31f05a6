// Writes the switching activity of the whole run to the file that +activity names.
module activity_dump;

  string file;

  // The whole bench is dumped, and the power session reads the device under test from it.
  initial begin
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars;
    end
  end

endmodule
