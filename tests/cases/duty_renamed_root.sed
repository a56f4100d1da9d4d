s#u_clocks/u_core_root/_1_#u_clocks/core_root_copy#g
