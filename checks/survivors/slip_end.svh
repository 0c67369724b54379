  // WALK STATE
  wire g_quiet = ~g_track_active & ~g_new_track;
  wire g_zone_idle = ~g_zone_issue & ~g_zone_in_macro & ~g_zone_in_capture & ~g_zone_loaded &
                     ~g_partial_valid & ~g_product_valid & ~g_base_loaded;
  wire [10:0] g_setup = {g_ext_issue, g_ext_in_macro, g_ext_in_capture, g_ext_loaded,
                         g_zone_issue, g_zone_in_macro, g_zone_in_capture, g_zone_loaded,
                         g_partial_valid, g_product_valid, g_base_loaded};

  // STORED SLIP RUNS
  wire [2:0] g_stored_count = (g_count > 3'd2) ? g_count - 3'd2 : 3'd0;
  wire [1:0] g_stored = g_write_pointer - g_read_pointer;
  wire [3:0] g_live = (4'b0001 << g_stored_count) - 4'd1;
  wire [1:0] g_offset0 = 2'd0 - g_read_pointer;
  wire [1:0] g_offset1 = 2'd1 - g_read_pointer;
  wire [1:0] g_offset2 = 2'd2 - g_read_pointer;
  wire [1:0] g_offset3 = 2'd3 - g_read_pointer;

  always @* begin
    // one extent setup at a time, and a walk only between setups
    assert ((g_setup & (g_setup - 11'd1)) == 11'd0);
    if (g_setup != 11'd0) assert (g_busy & g_quiet);
    assert (g_quiet | g_busy);

    // queue bookkeeping
    assert (g_claimed <= 4'd6);
    assert (g_first_valid == (g_count != 3'd0));
    assert (g_second_valid == (g_count > 3'd1));
    assert (g_stored == g_stored_count[1:0]);

    // split points of the next extent are loaded before its first cut
    if ({g_split_index, g_split0_valid, g_split1_valid, g_split2_valid} !=
        {m_split_index, m_split0_valid, m_split1_valid, m_split2_valid})
      assert (g_quiet & g_zone_idle);
    if (g_split0 != m_split0) assert ((g_quiet & g_zone_idle) | (~g_split0_valid & ~m_split0_valid));
    if (g_split1 != m_split1) assert ((g_quiet & g_zone_idle) | (~g_split1_valid & ~m_split1_valid));
    if (g_split2 != m_split2) assert ((g_quiet & g_zone_idle) | (~g_split2_valid & ~m_split2_valid));

    // the slip stream restarts from the extent word
    if (g_slip_consumed != m_slip_consumed) assert (g_quiet);

    // the flush after the last cut empties the queue
    if ({g_count, g_first_valid, g_second_valid, g_read_pointer} !=
        {m_count, m_first_valid, m_second_valid, m_read_pointer})
      assert (g_quiet & g_stream_flush);
    if (g_first_entry != m_first_entry) assert ((g_quiet & g_stream_flush) | ~g_first_valid);
    if (g_second_entry != m_second_entry) assert ((g_quiet & g_stream_flush) | ~g_second_valid);
    if ({g_address, g_next_index} != {m_address, m_next_index}) assert (g_quiet & ~g_issuing & ~g_issue);
    if (g_slot0 != m_slot0) assert (!g_live[g_offset0]);
    if (g_slot1 != m_slot1) assert (!g_live[g_offset1]);
    if (g_slot2 != m_slot2) assert (!g_live[g_offset2]);
    if (g_slot3 != m_slot3) assert (!g_live[g_offset3]);
  end
