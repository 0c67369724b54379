  // AGED TAKE
  // The aged bit of an offer is read from the best that the publishing edge loaded,
  // which found it.
  always @* begin
    if (g_publish_seen) assert (g_offer_valid == g_best_all_found);
    if (g_offer_valid & ~g_publish_seen) assert (g_offer_fresh == m_offer_fresh);
    if (g_offer_valid) assert (g_offer_fresh_now == m_offer_fresh_now);
  end
