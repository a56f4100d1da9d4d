s#u_clocks/u_core_root/_1_#u_clocks/root_copy#g
