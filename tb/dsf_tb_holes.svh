  // RARE PATHS
  // A first word that also carries tm_eof is an early tm_eof on a frame of a valid length
  task automatic sof_eof_case();
    tm_push(1, 60, $urandom | 1, FATE_FORMAT, 1, 1);
    drops_format++;
    tm_push(1, 60, $urandom | 1);
    tm_push(2, 1996, $urandom | 1, FATE_FORMAT, 1, 1);
    drops_format++;
    tm_push(2, 61, $urandom | 1);
    drain("tm_eof on the first word");
    check_drop_counters("after tm_eof on the first word");
  endtask

  // Two tm_sof words back to back after an open frame. The first cuts the open frame and is
  // held for a cycle, so the second lands in the spill register as a first word.
  task automatic sof_spill_case();
    for (int k = 0; k < 3; k++) begin
      tm_push(3, 60, $urandom | 1, FATE_FORMAT, 2);
      tm_push(4, 60, $urandom | 1, FATE_FORMAT, 1);
      tm_push(5, 60 + 4 * k, $urandom | 1);
      drops_format += 2;
    end
    tm_push(4, 64, $urandom | 1);
    drain("tm_sof behind a held tm_sof");
    check_drop_counters("after tm_sof behind a held tm_sof");
    check_idle_state("after tm_sof behind a held tm_sof");
  endtask

  // A line reset in the first words of a 1996-byte frame. The builder is still discarding
  // its words when line_down falls, about 100 words later than the reset.
  task automatic long_cut_case();
    longint lost_before;
    lost_before = lost_frames;
    loss_allowed = 1'b1;
    tm_push(6, 1996, $urandom | 1);
    tm_push(6, 60, $urandom | 1);
    wait_line_start();
    line_reset_pulse();
    drain("after a line reset in a long frame");
    loss_allowed = 1'b0;
    check_conservation("line reset in a long frame", lost_before, 0);
    if (lost_frames - lost_before != 1)
      fail($sformatf("a line reset in a long frame lost %0d frames, expected 1", lost_frames - lost_before));
    check_idle_state("after a line reset in a long frame");
  endtask

  // A line reset swept over the builder's handling of one frame, one core cycle further on in
  // each trial, from an idle block. The cycle in which every word of the frame is taken and its
  // /T/ is not yet made lasts one cycle, and its distance from the last word at the port moves by
  // a cycle with the start lane, so the sweep is made for three lengths.
  task automatic frame_end_sweep();
    longint lost_before;
    int     length;
    for (int trial = 0; trial < 60; trial++) begin
      length = 60 + 2 * (trial / 20);
      lost_before = lost_frames;
      loss_allowed = 1'b1;
      tm_push(7, length, $urandom | 1);
      wait_tm_idle();
      core_tick(8 + trial % 20);
      line_reset_pulse();
      tm_push(7, 60, $urandom | 1);
      drain($sformatf("after a line reset in trial %0d", trial));
      loss_allowed = 1'b0;
      check_conservation($sformatf("line reset in trial %0d of the sweep", trial), lost_before, 0);
    end
    check_idle_state("after the line reset sweep");
  endtask

  // Test mode bypasses the reset synchronizers, so tm_ready rises two core edges sooner after
  // a core reset released just after an edge
  task automatic ready_delay(output int cycles);
    core_tick();
    release_core_reset();
    cycles = 0;
    while (!tm_ready && cycles < 20) begin
      core_tick();
      cycles++;
    end
  endtask

  task automatic test_mode_case();
    int functional_cycles;
    int test_cycles;
    assert_core_reset();
    #(RESET_NS);
    ready_delay(functional_cycles);

    // test_mode is static, so it changes only while every domain is in reset
    assert_core_reset();
    assert_line_reset();
    assert_fabric_reset();
    test_mode = 1'b1;
    #(RESET_NS);
    release_line_reset();
    release_fabric_reset();
    ready_delay(test_cycles);
    clear_core_counts();
    llid_index.delete();
    fabric_tick(18);
    $display("tm_ready rose %0d core cycles after a core reset, %0d in test mode", functional_cycles, test_cycles);
    if (test_cycles != functional_cycles - 2)
      fail($sformatf("tm_ready rose %0d core cycles after a core reset in test mode, %0d outside it",
                     test_cycles, functional_cycles));
    check_reset_values("after resets in test mode");
    enable_all();
    tm_push(8, 60, $urandom | 1);
    tm_push(9, 200, $urandom | 1);
    drain("in test mode");
    check_tx_counters("in test mode");

    assert_core_reset();
    assert_line_reset();
    assert_fabric_reset();
    test_mode = 1'b0;
    #(RESET_NS);
    release_line_reset();
    release_core_reset();
    release_fabric_reset();
    clear_core_counts();
    llid_index.delete();
    fabric_tick(18);
  endtask

  task automatic test_holes();
    enable_all();
    sof_eof_case();
    sof_spill_case();
    long_cut_case();
    frame_end_sweep();
    test_mode_case();
    enable_all();
    tm_push(10, 60, $urandom | 1);
    drain("after the rare paths");
    check_drop_counters("after the rare paths");
    check_tx_counters("after the rare paths");
  endtask
