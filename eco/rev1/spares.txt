bit0_in=spare_c2_r06_invx2_0
bit0_out=spare_c2_r06_nor2x1_1
