    // The CTU before (5,0) is (3,0), which holds the other slot, and (4,0) was never decoded.
    task test_ibc_left_ctu_skipped();
      $display("window case test_ibc_left_ctu_skipped");
      write_config(32'h23);
      core_reset_start();
      repeat (4) @(negedge clk);
      core_reset_clear();
      stimulus.picture_columns = 6;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(3, 0, 1, 1);
      for (int quarter = 0; quarter < 4; quarter++)
        void'(stimulus.palette_cu(4 * (quarter % 2), 4 * (quarter / 2), 2));
      stimulus.ctu_start(5, 0, 0);
      void'(ibc_copy(0, 0, 1, -16, 0, 0));
      core_reset_end();
      phase_end("test_ibc_left_ctu_skipped");
      if (!stimulus.model.errors[ERROR_REFERENCE]) fail("the read of the skipped CTU was not predicted as illegal");
      clear_errors();
    endtask

    // Two tile columns of 2x2 CTUs. The left CTU of (2,0) and of (2,1) was decoded, but the CTU
    // before each is in the other tile, so both reads are illegal.
    task test_ibc_left_ctu_other_tile();
      int columns [8] = '{0, 1, 0, 1, 2, 3, 2, 3};
      int rows [8] = '{0, 0, 1, 1, 0, 0, 1, 1};
      $display("window case test_ibc_left_ctu_other_tile");
      write_config(32'h23);
      stimulus.picture_columns = 4;
      stimulus.picture_rows = 2;
      foreach (columns[k]) begin
        stimulus.ctu_start(columns[k], rows[k], k == 0, k == 0);
        if (columns[k] == 2) begin
          void'(ibc_copy(0, 0, 1, -20, 8, 0));
          for (int part = 1; part < 4; part++)
            void'(stimulus.palette_cu(2 * (part % 2), 2 * (part / 2), 1));
        end else begin
          void'(stimulus.palette_cu(0, 0, 2));
        end
        for (int quarter = 1; quarter < 4; quarter++)
          void'(stimulus.palette_cu(4 * (quarter % 2), 4 * (quarter / 2), 2));
      end
      phase_end("test_ibc_left_ctu_other_tile");
      if (!stimulus.model.errors[ERROR_REFERENCE]) fail("the reads from the other tile were not predicted as illegal");
      clear_errors();
    endtask

    // rst_n falls between clk edges while a group is offered with out_ready high
    task core_reset_under_output();
      bit offered = 0;
      timing_profile(0);
      write_config(32'h23);
      stimulus.picture_columns = 1;
      stimulus.picture_rows = 1;
      stimulus.ctu_start(0, 0, 1, 1);
      void'(stimulus.palette_cu(0, 0, 2));
      start_phase();
      while (!offered && stimulus.model.expected.size() > 0) begin
        @(negedge clk);
        #(period_ns / 4.0);
        offered = out_valid && out_ready && groups_transferred >= 16;
      end
      if (!offered) fail("no cycle offered a group on out_ with out_ready high");
      rst_n = 0;
      #(period_ns / 8.0);
      if (out_valid) fail("out_valid still high after rst_n fell");
      @(negedge clk);
      se_valid = 0;
      res_valid = 0;
      syntax_taken = 0;
      residual_taken = 0;
      repeat (4) @(negedge clk);
      core_reset_clear();
      stimulus.ctu_start(0, 0, 1, 1);
      void'(stimulus.palette_cu(0, 0, 1));
      core_reset_end();
      phase_end("after a reset under output");
      timing_profile(1);
    endtask
