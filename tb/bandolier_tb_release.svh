    // a quarter cycle after the edge, once the monitor has counted it
    task next_cycle();
      @(posedge clk);
      #(period_ns / 4.0);
    endtask

    task restart_core();
      core_reset_start();
      repeat (4) @(negedge clk);
      core_reset_clear();
    endtask

    // the write-back of a CTU is held until the given number of cycles after its toggle
    task hold_writeback_after_toggle(int ctu, int mark, int delay);
      fork
        begin
          while (toggles <= ctu) next_cycle();
          mark_cycle[mark] = toggle_cycle[ctu] + delay - 1;
          mark_seen[mark] = 1;
        end
      join_none
    endtask

    // CTUs A, B and C at (column, 0) to (column + 2, 0). C's CTU_START waits until B is written
    // back, so that only A's beats are on wb_ around the release of A's slot. A's last beat arrives
    // 20 cycles after C's CTU_START is taken, and a second beat for A's group (0,0) arrives delay
    // cycles after it. The release acts at the edge before the toggle is seen, so a beat that
    // arrives at that edge or later finds A without a slot. C's IBC CU copies C's external CU.
    task write_back_at_release(int delay, ref int written, ref int dropped);
      int column = (delay + 3) % 6;
      int start_mark = stimulus.new_mark();
      int last_mark = stimulus.new_mark();
      int copy_mark = stimulus.new_mark();
      bit injected = 0;
      int arrival;
      int last_arrival;
      string name = $sformatf("write-back at release, delay %0d", delay);
      restart_core();
      stimulus.picture_columns = 8;
      stimulus.picture_rows = 1;

      stimulus.ctu_start(column, 0, 1);
      stimulus.external_cu(0, 0, 0);
      stimulus.writeback[stimulus.writeback.size() - 1].hold_mark = last_mark;
      stimulus.ctu_start(column + 1, 0, 0);
      stimulus.external_cu(0, 0, 0);
      stimulus.ctu_start(column + 2, 0, 0, 0, 0, 0, start_mark, 1);
      stimulus.external_cu(0, 0, 0, copy_mark);
      void'(ibc_copy(1, 0, 0, -8, 0, 0));
      hold_writeback_after_toggle(2, copy_mark, 300);
      fork
        begin
          while (!mark_seen.exists(start_mark)) next_cycle();
          mark_cycle[last_mark] = mark_cycle[start_mark] + 19;
          mark_seen[last_mark] = 1;
          while (cycle < mark_cycle[start_mark] + 19 + delay) next_cycle();
          inject_writeback(64 * column, 0, '1, 0);
          arrival = cycle + 1;
          injected = 1;
        end
      join_none
      core_reset_end();
      wait_idle(name);

      // at delay 0 the second beat takes the cycle and the last beat follows
      last_arrival = writeback_last_cycle[0] + 1;
      if (!injected || last_arrival != mark_cycle[start_mark] + 20 + (delay == 0))
        fail($sformatf("%s: A's last beat arrived %0d cycles after C's CTU_START, planned %0d", name,
                       last_arrival - mark_cycle[start_mark], 20 + (delay == 0)));
      if (arrival >= toggle_cycle[2] - 1) begin
        drops_expected++;
        bench_errors[ERROR_WRITEBACK] = 1;
        dropped++;
      end else begin
        written++;
      end
      $display("%s: second beat %0d cycles after A's last, C's toggle seen %0d cycles after it, %s", name,
               arrival - last_arrival, toggle_cycle[2] - arrival, arrival >= toggle_cycle[2] - 1 ? "dropped" : "written");
      check_registers(name);
      clear_errors();
    endtask

    task test_write_back_at_release();
      int written = 0;
      int dropped = 0;
      timing_profile(0);
      writeback_in_order = 1;
      writeback_hold_delay = 0;
      for (int delay = -3; delay <= 6; delay++) write_back_at_release(delay, written, dropped);
      if (written == 0 || dropped == 0)
        fail($sformatf("the delays did not cross the release: %0d beats written, %0d dropped", written, dropped));
      writeback_in_order = 0;
      timing_profile(1);
    endtask

    // CTUs A, B and C, where C takes A's slot at B's position (at_b = 1: A at (column + 1, 0),
    // then B and C at (column, 0), each starting a picture) or at A's position (A and C at (column,
    // 0), B at (column + 1, 0)). C's CTU_START waits until B is written back, and A's last beat
    // arrives 20 cycles after C's CTU_START is taken. A second beat for the group at (64 * column,
    // 0), with data of its own, arrives delay cycles after A's last. The core sees C's toggle one
    // cycle after the release, so a beat in the cycle of the release or in the cycle in which the
    // toggle first shows was sent before it. Such a beat is B's and written into B's slot, or A's
    // and dropped once A has lost its slot, and never C's. C's IBC CU reads that group of C's
    // external CU, whose write-back is held until 300 cycles after C's toggle, so a beat taken for
    // C's would give C's IBC CU the second beat's pixels.
    task write_back_at_position_release(bit at_b, int delay, ref int written_old,
                                        ref int dropped, ref int at_release);
      int column = (delay + 4) % 6;
      int start_mark = stimulus.new_mark();
      int last_mark = stimulus.new_mark();
      int copy_mark = stimulus.new_mark();
      bit injected = 0;
      int arrival;
      int release_cycle;
      string outcome;
      string name = $sformatf("write-back at a release at %s's position, delay %0d",
                              at_b ? "B" : "A", delay);
      restart_core();
      stimulus.picture_columns = 8;
      stimulus.picture_rows = 1;

      stimulus.ctu_start(at_b ? column + 1 : column, 0, 1);
      stimulus.external_cu(0, 0, 0);
      stimulus.writeback[stimulus.writeback.size() - 1].hold_mark = last_mark;
      stimulus.ctu_start(at_b ? column : column + 1, 0, at_b);
      stimulus.external_cu(0, 0, 0);
      stimulus.ctu_start(column, 0, 1, 0, 0, 0, start_mark, 1);
      stimulus.external_cu(0, 0, 0, copy_mark);
      void'(ibc_copy(1, 0, 0, -8, 0, 0));
      hold_writeback_after_toggle(2, copy_mark, 300);
      fork
        begin
          while (!mark_seen.exists(start_mark)) next_cycle();
          mark_cycle[last_mark] = mark_cycle[start_mark] + 19;
          mark_seen[last_mark] = 1;
          while (cycle < mark_cycle[start_mark] + 19 + delay) next_cycle();
          inject_writeback(64 * column, 0, '1, 0);
          arrival = cycle + 1;
          injected = 1;
        end
      join_none
      core_reset_end();
      wait_idle(name);

      release_cycle = toggle_cycle[2] - 1;
      if (!injected) begin
        fail($sformatf("%s: the second beat was not sent", name));
      end else if (arrival > release_cycle + 1) begin
        fail($sformatf("%s: the second beat arrived %0d cycles after the release, after C's toggle showed",
                       name, arrival - release_cycle));
      end else if (arrival >= release_cycle && !at_b) begin
        drops_expected++;
        bench_errors[ERROR_WRITEBACK] = 1;
        dropped++;
      end else begin
        written_old++;
      end
      if (injected && (arrival == release_cycle || arrival == release_cycle + 1)) at_release++;
      if (arrival < release_cycle) outcome = "written into the old CTU's slot";
      else if (at_b) outcome = "written into B's slot";
      else outcome = "dropped";
      $display("%s: second beat %0d cycles after the release, %s", name, arrival - release_cycle, outcome);
      check_registers(name);
      clear_errors();
    endtask

    task test_write_back_at_position_release();
      for (int at_b = 0; at_b < 2; at_b++) begin
        int written_old = 0;
        int dropped = 0;
        int at_release = 0;
        timing_profile(0);
        writeback_in_order = 1;
        writeback_hold_delay = 0;
        for (int delay = -2; delay <= 6; delay++)
          write_back_at_position_release(at_b, delay, written_old, dropped, at_release);
        if (at_release < 2)
          fail($sformatf("the delays gave %0d beats in the cycles of a release and its toggle, planned 2",
                         at_release));
        if (written_old == 0 || (!at_b && dropped == 0))
          fail($sformatf("the delays did not cross the release: %0d beats written, %0d dropped",
                         written_old, dropped));
        writeback_in_order = 0;
        timing_profile(1);
      end
    endtask

    // four 32x32 CUs, the third one an IBC CU that copies the first one, or an external CU
    task four_cu_ctu(int column, bit picture_start, int hold_mark, bit copy);
      palette_spec spec = plain_palette(4, 0, 2, 0, 0, 1);
      run_t run;
      stimulus.ctu_start(column, 0, picture_start);
      stimulus.external_cu(0, 0, 2, hold_mark);
      run.copy_above = 0;
      run.length = 1024;
      run.index = 0;
      spec.runs.push_back(run);
      void'(stimulus.palette_emit(spec));
      if (copy) void'(ibc_copy(0, 4, 2, 0, -32, 0));
      else stimulus.external_cu(0, 4, 2, hold_mark);
      stimulus.external_cu(4, 4, 2, hold_mark);
      hold_writeback_after_toggle(stimulus.ctu_count - 1, hold_mark, 400);
    endtask

    // a CTU at the position of the CTU before toggles only once that CTU is written
    task check_same_position(string name, int first, int last);
      for (int ctu = first; ctu < last; ctu++)
        if (toggle_cycle[ctu + 1] <= writeback_last_cycle[ctu] + 1)
          fail($sformatf("%s: CTU %0d toggled before the last write-back beat of CTU %0d at its position", name,
                         ctu + 1, ctu));
    endtask

    task test_one_ctu_pictures();
      $display("window case test_one_ctu_pictures");
      timing_profile(0);
      writeback_in_order = 1;
      writeback_hold_delay = 0;
      restart_core();
      stimulus.picture_columns = 1;
      stimulus.picture_rows = 1;
      for (int picture = 0; picture < 4; picture++) four_cu_ctu(0, 1, stimulus.new_mark(), 1);
      core_reset_end();
      phase_end("test_one_ctu_pictures");
      check_same_position("test_one_ctu_pictures", 0, 3);

      // A larger picture from (0,0) after a picture of one CTU. Nothing in the first CTU reads its
      // external CU at (0,0), so the second CTU's copy of (0,0) is the first read of that group.
      restart_core();
      stimulus.picture_columns = 2;
      four_cu_ctu(0, 1, stimulus.new_mark(), 0);
      four_cu_ctu(0, 1, stimulus.new_mark(), 1);
      stimulus.ctu_start(1, 0, 0);
      void'(stimulus.palette_cu(0, 0, 2));
      void'(ibc_copy(4, 0, 2, -96, 0, 0));
      stimulus.external_cu(0, 4, 2);
      stimulus.external_cu(4, 4, 2);
      core_reset_end();
      phase_end("test_one_ctu_pictures then two CTUs");
      check_same_position("test_one_ctu_pictures then two CTUs", 0, 1);
      writeback_in_order = 0;
      timing_profile(1);
    endtask
