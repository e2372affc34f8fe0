library (rb_slice_ss) {
  date : "Wed Dec 23 19:50:00 2026" ;
  time_unit : "1ps" ;
  cell (rb_slice) {
    area : 2 ;
  }
}
