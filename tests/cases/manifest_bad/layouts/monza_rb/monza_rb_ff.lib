library (monza_rb_ff) {
  date : "Wed Dec 23 19:50:00 2026" ;
  time_unit : "1ps" ;
  cell (monza_rb) {
    area : 6 ;
  }
}
