library (tcc_case_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (stb_key) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("tcc_case") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("stb_credit") {
      direction : input;
    }
    bus("stb_key") {
      bus_type : stb_key;
      direction : input;
      pin("stb_key[2]") {
      }
      pin("stb_key[1]") {
      }
      pin("stb_key[0]") {
      }
    }
  }
}
