/^ SDFH[^ ]* \\core_idle\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
