# Slice pin added after Release 1.2: flush, on the free M5 track between
# mt_rsp_data[44] and mt_req_wdata[6] at the bottom edge, near srst.
place_pin -pin_name {flush} -layer M5 -location {58.236 0.042} -pin_size {0.024 0.084} -placed_status
