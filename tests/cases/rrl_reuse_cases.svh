// descriptor entries filled again while m_axis_tready holds the frame of their last holder
localparam int CASE_REUSE_COUNT = 9;
string case_reuse_name [CASE_REUSE_COUNT] = '{
  "forward_one_short",
  "forward_wrap",
  "forward_one_over",
  "forward_partly_sent",
  "forward_at_beat_one",
  "answer_one_short",
  "answer_wrap",
  "wrap_by_answer",
  "wrap_by_forward"
};

// held frame (F forwarded, A answered) and its length on m_axis in bytes
string case_reuse_held [CASE_REUSE_COUNT] = '{
  "F", "F", "F", "F", "F", "A", "A", "F", "F"
};
int case_reuse_bytes [CASE_REUSE_COUNT] = '{
  150, 150, 150, 250, 64, 144, 144, 150, 150
};

// length of a forwarded frame sent just before the held one, 0 for none
int case_reuse_lead [CASE_REUSE_COUNT] = '{
  0, 0, 0, 0, 64, 0, 0, 0, 0
};

// beats taken at m_axis before the hold
int case_reuse_sent [CASE_REUSE_COUNT] = '{
  0, 0, 0, 3, 0, 0, 0, 0, 0
};

// queries behind the held frame, less QUERIES_IN_FLIGHT. All are dropped by policy
// except the one that lands on the held frame's entry, whose kind is given
// (D dropped, F forwarded, A answered).
int case_reuse_offset [CASE_REUSE_COUNT] = '{
  -1, 0, 1, 0, 0, -1, 0, 0, 0
};
string case_reuse_kind [CASE_REUSE_COUNT] = '{
  "D", "D", "D", "D", "D", "D", "D", "A", "F"
};
