// Error count and the end of a run

function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
endfunction

function automatic void note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
endfunction

task automatic finish_run();
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: run %s, %0d errors", test_name, errors);
    end
    $finish;
endtask
