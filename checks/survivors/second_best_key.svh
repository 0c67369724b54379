  // PASS MINIMUM AND BESTS
  // The offered tag can differ between the copies only while nothing is offered, and
  // the winners without it matter only at a take, which needs an offer.
  wire g_later_pass = g_minimum_valid & (g_minimum_pass != 3'd0);
  wire g_offer_seen = g_offer_valid | g_offer_taken;

  always @* begin
    if (g_offer_valid) assert (g_offer_tag == m_offer_tag);

    if (g_best_all_found) assert ({g_best_all_key, g_best_all_tag} == {m_best_all_key, m_best_all_tag});

    if (g_minimum_valid & g_offer_seen)
      assert ({g_minimum_other_found, g_minimum_other_key, g_minimum_other_lane} ==
              {m_minimum_other_found, m_minimum_other_key, m_minimum_other_lane});

    if (g_later_pass & g_offer_seen) begin
      assert (g_best_other_found == m_best_other_found);
      if (g_best_other_found)
        assert ({g_best_other_key, g_best_other_tag} == {m_best_other_key, m_best_other_tag});
    end
  end

  // PASS-OVER COUNTS
  // The taken tag moves the counts only after a take, which needs an offer.
  always @* begin
    if (g_offer_taken) assert (g_taken_tag == m_taken_tag);
  end
