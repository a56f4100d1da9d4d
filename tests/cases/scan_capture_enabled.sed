/^ SDFH[^ ]* \\core_idle\$_DFF_P_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
