/^ SDFH[^ ]* \\core_idle\$_DFF_P_ /,/;$/s/\.SE([^)]*)/.SE(rst_core_n)/
