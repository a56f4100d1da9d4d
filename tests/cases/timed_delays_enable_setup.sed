/(INSTANCE u_clocks\\\/enable_a\\\$/,/^ )$/s/(SETUP (\(pos\|neg\)edge D) (negedge CLK) ([-0-9.:]*))/(SETUP (\1edge D) (negedge CLK) (600.0::600.0))/
