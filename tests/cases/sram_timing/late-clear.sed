# bad input for make test-sram-timing: the table reset reaches the clears of its
# registers through 16 delay cells, which the SRAM pins see only through the clear arcs
/^  wire table_rst_n_buffered;/a\
  wire [15:0] late_reset;
s/^  sg13g2_buf_2 _04_ (\.X(table_rst_n_buffered), \.A(table_rst_n));/  sg13g2_dlygate4sd3_1 late_0 (.X(late_reset[0]), .A(table_rst_n));\
  sg13g2_dlygate4sd3_1 late_1 (.X(late_reset[1]), .A(late_reset[0]));\
  sg13g2_dlygate4sd3_1 late_2 (.X(late_reset[2]), .A(late_reset[1]));\
  sg13g2_dlygate4sd3_1 late_3 (.X(late_reset[3]), .A(late_reset[2]));\
  sg13g2_dlygate4sd3_1 late_4 (.X(late_reset[4]), .A(late_reset[3]));\
  sg13g2_dlygate4sd3_1 late_5 (.X(late_reset[5]), .A(late_reset[4]));\
  sg13g2_dlygate4sd3_1 late_6 (.X(late_reset[6]), .A(late_reset[5]));\
  sg13g2_dlygate4sd3_1 late_7 (.X(late_reset[7]), .A(late_reset[6]));\
  sg13g2_dlygate4sd3_1 late_8 (.X(late_reset[8]), .A(late_reset[7]));\
  sg13g2_dlygate4sd3_1 late_9 (.X(late_reset[9]), .A(late_reset[8]));\
  sg13g2_dlygate4sd3_1 late_10 (.X(late_reset[10]), .A(late_reset[9]));\
  sg13g2_dlygate4sd3_1 late_11 (.X(late_reset[11]), .A(late_reset[10]));\
  sg13g2_dlygate4sd3_1 late_12 (.X(late_reset[12]), .A(late_reset[11]));\
  sg13g2_dlygate4sd3_1 late_13 (.X(late_reset[13]), .A(late_reset[12]));\
  sg13g2_dlygate4sd3_1 late_14 (.X(late_reset[14]), .A(late_reset[13]));\
  sg13g2_dlygate4sd3_1 late_15 (.X(late_reset[15]), .A(late_reset[14]));\
  sg13g2_buf_2 _04_ (.X(table_rst_n_buffered), .A(late_reset[15]));/
