u_status.count[6][0]$_DFFE_PP_:data
u_status.count[6][10]$_DFFE_PP_:data
u_status.count[6][11]$_DFFE_PP_:data
u_status.count[6][12]$_DFFE_PP_:data
u_status.count[6][13]$_DFFE_PP_:data
u_status.count[6][14]$_DFFE_PP_:data
u_status.count[6][15]$_DFFE_PP_:data
u_status.count[6][1]$_DFFE_PP_:data
u_status.count[6][2]$_DFFE_PP_:data
u_status.count[6][3]$_DFFE_PP_:data
u_status.count[6][4]$_DFFE_PP_:data
u_status.count[6][5]$_DFFE_PP_:data
u_status.count[6][6]$_DFFE_PP_:data
u_status.count[6][7]$_DFFE_PP_:data
u_status.count[6][8]$_DFFE_PP_:data
u_status.count[6][9]$_DFFE_PP_:data
