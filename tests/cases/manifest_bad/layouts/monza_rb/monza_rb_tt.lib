library (monza_rb_tt) {
  date : "Mon Jan  4 08:30:00 2027" ;
  time_unit : "1ps" ;
  cell (monza_rb) {
    area : 6 ;
  }
}
