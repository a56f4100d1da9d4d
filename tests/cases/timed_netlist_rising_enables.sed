s/^\( *\)DFFLQN\(x[0-9]*_ASAP7_75t_[RLS]*\) \(\\u_clocks\/enable_[ab]\$\)/\1DFFHQN\2 \3/
