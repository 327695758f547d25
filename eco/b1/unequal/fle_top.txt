u_fetch.stray_count[0]$_DFFE_PP_:data
u_fetch.stray_count[10]$_DFFE_PP_:data
u_fetch.stray_count[11]$_DFFE_PP_:data
u_fetch.stray_count[12]$_DFFE_PP_:data
u_fetch.stray_count[13]$_DFFE_PP_:data
u_fetch.stray_count[14]$_DFFE_PP_:data
u_fetch.stray_count[15]$_DFFE_PP_:data
u_fetch.stray_count[1]$_DFFE_PP_:data
u_fetch.stray_count[2]$_DFFE_PP_:data
u_fetch.stray_count[3]$_DFFE_PP_:data
u_fetch.stray_count[4]$_DFFE_PP_:data
u_fetch.stray_count[5]$_DFFE_PP_:data
u_fetch.stray_count[6]$_DFFE_PP_:data
u_fetch.stray_count[7]$_DFFE_PP_:data
u_fetch.stray_count[8]$_DFFE_PP_:data
u_fetch.stray_count[9]$_DFFE_PP_:data
