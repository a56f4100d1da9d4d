s/assign ready = (|segment_free_next) \& (reserved_next != 2'd3);/assign ready = |segment_free_next;/
