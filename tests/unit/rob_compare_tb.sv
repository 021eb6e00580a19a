module rob_compare_tb;
  import ieu_pkg::*;

  // the specification's definitions, by subtraction
  function automatic logic killed_by_definition(input int rob, input int flush);
    int distance;
    distance = (rob - flush + 512) % 512;
    return distance != 0 && distance <= 256;
  endfunction

  function automatic logic older_by_definition(input int a, input int b);
    int distance;
    distance = (b - a + 512) % 512;
    return distance != 0 && distance <= 255;
  endfunction

  initial begin
    int misses;
    misses = 0;
    for (int a = 0; a < 512; a++) begin
      for (int b = 0; b < 512; b++) begin
        if (flush_kills(ROB_BITS'(a), ROB_BITS'(b)) !== killed_by_definition(a, b)) begin
          if (misses < 5) $display("flush_kills(%0d, %0d) is %b", a, b, flush_kills(ROB_BITS'(a), ROB_BITS'(b)));
          misses++;
        end
        if (rob_killed(ROB_BITS'(a), ROB_BITS'(b)) !== killed_by_definition(a, b)) begin
          if (misses < 5) $display("rob_killed(%0d, %0d) is %b", a, b, rob_killed(ROB_BITS'(a), ROB_BITS'(b)));
          misses++;
        end
        if (rob_older(ROB_BITS'(a), ROB_BITS'(b)) !== older_by_definition(a, b)) begin
          if (misses < 5) $display("rob_older(%0d, %0d) is %b", a, b, rob_older(ROB_BITS'(a), ROB_BITS'(b)));
          misses++;
        end
      end
    end
    if (misses == 0) begin
      $display("ROB COMPARE PASS: 262144 pairs for each function");
    end else begin
      $error("ROB COMPARE FAIL: %0d pairs differ", misses);
    end
    $finish;
  end
endmodule
