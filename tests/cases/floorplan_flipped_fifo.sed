s/^\(    - u_lane_fifo0[./][^ ]* fakeregfile_128x64 .*\) FN ;$/\1 N ;/
