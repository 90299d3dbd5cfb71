# gates that the strict antenna deck lists on release 1.0 (run r31), by instance and pin
# the deck's gate lies 53 um inside matrix A, near these three signal pins, whose nets the deck does not name; the nearest BIST pins are on tie nets, whose tie cell protects them
u_eigen.u_matrix_a.u_macro	B_ADDR[5]	matrix A pin, ratio 208.0 up to Metal3
hold20866	A	channel between covariance banks 2 and 3, ratio 202.0 up to Metal5
hold19932	A	input snap_data[155], ratio 201.3 up to Metal4
hold19584	A	input snap_data[63], ratio 201.2 up to Metal5
u_eigen.u_matrix_a.u_macro	B_ADDR[4]	matrix A pin, ratio 208.0 up to Metal3
u_eigen.u_matrix_a.u_macro	A_ADDR[5]	matrix A pin, ratio 208.0 up to Metal3
