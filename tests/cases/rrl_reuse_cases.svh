// descriptor entries filled again while m_axis_tready holds the frame of their last holder
localparam int CASE_REUSE_COUNT = 19;
string case_reuse_name [CASE_REUSE_COUNT] = '{
  "forward_one_short",
  "forward_wrap",
  "forward_one_over",
  "forward_partly_sent",
  "forward_at_beat_one",
  "answer_one_short",
  "answer_wrap",
  "wrap_by_answer",
  "wrap_by_forward",
  "whole_past_hold",
  "whole_four_rounds",
  "partly_sent_past_hold",
  "partly_sent_four_rounds",
  "beat_one_past_hold",
  "beat_one_four_rounds",
  "answer_behind_hold",
  "forward_behind_hold",
  "answer_on_held_tag",
  "forward_on_held_tag"
};

// held frame (F forwarded, A answered) and its length on m_axis in bytes
string case_reuse_held [CASE_REUSE_COUNT] = '{
  "F", "F", "F", "F", "F", "A", "A", "F", "F",
  "F", "F", "F", "F", "F", "F", "F", "F", "F", "F"
};
int case_reuse_bytes [CASE_REUSE_COUNT] = '{
  150, 150, 150, 250, 64, 144, 144, 150, 150,
  150, 150, 250, 250, 64, 64, 250, 64, 250, 64
};

// length of a forwarded frame sent just before the held one, 0 for none
int case_reuse_lead [CASE_REUSE_COUNT] = '{
  0, 0, 0, 0, 64, 0, 0, 0, 0,
  0, 0, 0, 0, 64, 64, 0, 64, 0, 64
};

// beats taken at m_axis before the hold
int case_reuse_sent [CASE_REUSE_COUNT] = '{
  0, 0, 0, 3, 0, 0, 0, 0, 0,
  0, 0, 3, 3, 0, 0, 3, 0, 3, 0
};

// queries behind the held frame, as a multiple of QUERIES_IN_FLIGHT plus an offset
int case_reuse_rounds [CASE_REUSE_COUNT] = '{
  1, 1, 1, 1, 1, 1, 1, 1, 1,
  2, 4, 2, 4, 2, 4, 2, 2, 2, 2
};
int case_reuse_offset [CASE_REUSE_COUNT] = '{
  -1, 0, 1, 0, 0, -1, 0, 0, 0,
  4, 0, 4, 0, 4, 0, 4, 4, 4, 4
};

// All queries behind the held frame are dropped by policy except one, whose kind
// (D dropped, F forwarded, A answered) and position are given. At one round it lands on
// the held frame's entry, and at two rounds on its tag. The responder holds the dropped
// head that is two rounds less four behind the frame, so two rounds less three is just
// behind that head.
string case_reuse_kind [CASE_REUSE_COUNT] = '{
  "D", "D", "D", "D", "D", "D", "D", "A", "F",
  "D", "D", "D", "D", "D", "D", "A", "F", "A", "F"
};
int case_reuse_landing_rounds [CASE_REUSE_COUNT] = '{
  1, 1, 1, 1, 1, 1, 1, 1, 1,
  1, 1, 1, 1, 1, 1, 2, 2, 2, 2
};
int case_reuse_landing_offset [CASE_REUSE_COUNT] = '{
  0, 0, 0, 0, 0, 0, 0, 0, 0,
  0, 0, 0, 0, 0, 0, -3, -3, 0, 0
};
