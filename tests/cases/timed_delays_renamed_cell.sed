s/(INSTANCE u_clocks\\\/u_core_root\\\/_1_)/(INSTANCE u_clocks\\\/u_core_root\\\/_9_)/
