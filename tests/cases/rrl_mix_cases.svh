// traffic mixes of minimum-size IPv4 queries, one letter per query, repeated:
// A answered A, N answered NODATA, F forwarded, D dropped by policy,
// O over the limit (the slip alternates a drop and a truncated answer)
localparam int CASE_MIX_COUNT = 4;
string case_mix_name [CASE_MIX_COUNT] = '{
  "answer_nodata_drop",
  "answer_forward_drop",
  "nodata_drop",
  "over_limit"
};
string case_mix_pattern [CASE_MIX_COUNT] = '{
  "AND",
  "AFD",
  "ND",
  "O"
};

// m_axis_tready low windows after a frame's first beat is seen: delay in cycles, then length
localparam int CASE_STALL_COUNT = 20;
int case_stall_delay [CASE_STALL_COUNT] = '{
  0, 1, 2, 3, 4,
  0, 1, 2, 3, 4,
  0, 1, 2, 3, 4,
  0, 1, 2, 3, 4
};
int case_stall_length [CASE_STALL_COUNT] = '{
  1, 1, 1, 1, 1,
  2, 2, 2, 2, 2,
  3, 3, 3, 3, 3,
  4, 4, 4, 4, 4
};
