--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -990,13 +990,13 @@
 Chain  Scan in             Scan out             Flip-flops
 =====  ==================  ===================  ================
 0      ``pat_data[0]``     ``edge_data[0]``     192
-1      ``pat_data[1]``     ``edge_data[1]``     172
+1      ``pat_data[1]``     ``edge_data[1]``     174
 2      ``pat_data[2]``     ``edge_data[2]``     185
 3      ``pat_data[3]``     ``edge_data[3]``     159
 4      ``pat_data[4]``     ``edge_data[4]``     185
 5      ``pat_data[5]``     ``edge_data[5]``     236
 6      ``pat_data[6]``     ``edge_data[6]``     185
-7      ``pat_data[7]``     ``edge_data[7]``     165
+7      ``pat_data[7]``     ``edge_data[7]``     166
 8      ``pat_data[8]``     ``edge_data[8]``     192
 9      ``pat_data[9]``     ``edge_data[9]``     264
 10     ``pat_data[10]``    ``edge_data[10]``    234
