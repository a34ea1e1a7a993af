`timescale 1ps/1ps
`include "power_ports.svh"

module power_record;

  drumlin_tas_tb bench ();

  wire [$bits(`POWER_INPUTS(bench.))-1:0] inputs = `POWER_INPUTS(bench.);
  wire [$bits(`POWER_OUTPUTS(bench.))-1:0] outputs = `POWER_OUTPUTS(bench.);
  string record;
  int input_file;
  int output_file;

  // Every change at the ports is recorded with its time, so that a plain replay bench can reproduce the
  // run with tracing on. Verilator 5.046 cannot trace a model that holds the bench's forked tasks.
  initial begin
    if (!$value$plusargs("record=%s", record)) $fatal(1, "no +record=PREFIX");
    input_file = $fopen({record, ".inputs"}, "w");
    output_file = $fopen({record, ".outputs"}, "w");
    if (input_file == 0 || output_file == 0) $fatal(1, "cannot write %s.*", record);
    #0 $fwrite(input_file, "%0d %h\n", $time, inputs);
  end

  always @(inputs) if (input_file != 0) $fwrite(input_file, "%0d %h\n", $time, inputs);

  // outputs before the edge, as the replay will see them
  always @(posedge bench.core_clk) $fwrite(output_file, "%0d %h\n", $time, outputs);

  final begin
    $fclose(input_file);
    $fclose(output_file);
  end

endmodule
