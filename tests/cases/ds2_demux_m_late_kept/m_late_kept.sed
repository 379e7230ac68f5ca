s/assign m_late    = at_m & searching & ~m_seen & (m_count == 3'(SEARCH_LAST));/assign m_late    = at_m \& ~searching \& ~m_seen \& (m_count == 3'(SEARCH_LAST));/
