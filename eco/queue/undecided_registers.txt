# The registers whose next state the sign-off's equivalence check of release 1.1 left undecided in run 19,
# at patience 12 and 48, copied from that check's points.txt; make queue-cone-points compares them with each run's.
u_chien.eval_numerator[10][4]
u_chien.eval_numerator[10][5]
u_chien.eval_numerator[10][6]
u_chien.eval_numerator[10][7]
u_chien.eval_numerator[10][8]
u_chien.eval_numerator[10][9]
u_chien.eval_numerator[11][6]
u_chien.eval_numerator[11][7]
u_chien.eval_numerator[11][8]
u_chien.eval_numerator[11][9]
u_chien.eval_numerator[2][4]
u_chien.eval_numerator[2][5]
u_chien.eval_numerator[3][4]
u_chien.eval_numerator[3][7]
u_chien.eval_numerator[3][8]
u_chien.eval_numerator[3][9]
u_chien.eval_numerator[4][6]
u_chien.eval_numerator[4][8]
u_chien.eval_numerator[5][5]
u_chien.eval_numerator[5][6]
u_chien.eval_numerator[5][7]
u_chien.eval_numerator[5][8]
u_chien.eval_numerator[5][9]
u_chien.eval_numerator[6][4]
u_chien.eval_numerator[6][6]
u_chien.eval_numerator[6][7]
u_chien.eval_numerator[6][8]
u_chien.eval_numerator[6][9]
u_chien.eval_numerator[7][8]
u_chien.eval_numerator[7][9]
u_chien.eval_numerator[8][5]
u_chien.eval_numerator[8][6]
u_chien.eval_numerator[8][7]
u_chien.eval_numerator[8][8]
u_chien.eval_numerator[8][9]
u_chien.eval_numerator[9][3]
u_chien.eval_numerator[9][4]
u_chien.eval_numerator[9][5]
u_chien.eval_numerator[9][6]
u_chien.eval_numerator[9][7]
u_chien.eval_numerator[9][8]
u_chien.eval_numerator[9][9]
u_syndrome.accumulator[0][178]
u_syndrome.accumulator[0][56]
u_syndrome.accumulator[0][65]
u_syndrome.accumulator[0][68]
