library (core_pll_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  voltage_map (VDD_PLL, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  lu_table_template (drive_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }
  type (ref_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (fb_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (core_pll) {
    area : 2700;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 0;
    pg_pin (VDD_PLL) {
      pg_type : primary_power;
      voltage_name : "VDD_PLL";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (ref_clk) {
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      clock : true;
      capacitance : 1.0;
    }
    pin (reset_n) {
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      capacitance : 1.0;
    }
    bus (ref_div) {
      bus_type : ref_div_bus;
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      capacitance : 1.0;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("60");
        }
        fall_constraint (scalar) {
          values ("60");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
    }
    bus (fb_div) {
      bus_type : fb_div_bus;
      direction : input;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      capacitance : 1.0;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("60");
        }
        fall_constraint (scalar) {
          values ("60");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
    }
    /* the constraints create core_clk with its 45 ps source latency on this pin, where the timer
       stops every other path, so the arc from reset_n only lends the drive of BUFx4_ASAP7_75t_R */
    pin (clk_out) {
      direction : output;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
      timing () {
        related_pin : "reset_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "33.5128, 39.4729, 49.7849, 68.8996, 106.243, 180.491, 328.688", \
            "35.2431, 41.2353, 51.5408, 70.6716, 108.036, 182.248, 330.449", \
            "38.878, 44.8562, 55.1494, 74.2905, 111.627, 185.888, 334.085", \
            "46.5593, 52.5005, 62.7893, 81.939, 119.336, 193.587, 341.807", \
            "59.8078, 65.8752, 76.1721, 95.2065, 132.663, 206.858, 355.043", \
            "78.3359, 84.8688, 95.4042, 114.652, 151.977, 226.092, 374.238", \
            "103.817, 111.04, 122.401, 141.885, 179.146, 253.25, 400.913" \
          );
        }
        rise_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "21.1226, 30.8756, 50.4942, 90.6077, 172.279, 337.1, 667.592", \
            "21.17, 30.8704, 50.4682, 90.6152, 172.275, 337.1, 667.594", \
            "21.1239, 30.8572, 50.466, 90.6071, 172.274, 337.099, 667.593", \
            "21.3165, 31.0114, 50.5631, 90.6349, 172.275, 337.1, 667.595", \
            "23.3247, 32.5692, 51.5806, 91.1794, 172.47, 337.1, 667.593", \
            "27.6549, 36.5602, 54.7338, 93.1301, 173.45, 337.429, 667.66", \
            "34.6526, 43.2583, 60.2014, 97.2158, 176.317, 338.614, 668.099" \
          );
        }
        cell_fall (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "39.754, 45.3062, 54.242, 69.6961, 98.4042, 154.572, 266.457", \
            "41.3493, 46.899, 55.8737, 71.2988, 99.9874, 156.179, 268.107", \
            "44.8485, 50.4083, 59.4001, 74.8202, 103.532, 159.745, 271.653", \
            "52.3152, 57.8161, 66.8055, 82.2616, 110.973, 167.198, 279.097", \
            "66.2139, 71.813, 80.8017, 96.1431, 124.639, 180.904, 293.059", \
            "86.3026, 92.5362, 102.195, 118.1, 146.905, 202.523, 314.259", \
            "112.779, 119.771, 130.383, 147.168, 176.588, 232.386, 343.491" \
          );
        }
        fall_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "20.69, 27.873, 41.6385, 69.0884, 124.965, 238.861, 468.733", \
            "20.7223, 27.8497, 41.6236, 69.0626, 124.982, 238.859, 468.73", \
            "20.6975, 27.829, 41.577, 69.0218, 124.986, 238.854, 468.732", \
            "20.7515, 27.903, 41.6247, 69.07, 124.998, 238.857, 468.73", \
            "22.493, 29.2259, 42.5346, 69.6316, 125.362, 239.004, 468.731", \
            "27.7015, 34.2444, 46.9638, 72.9077, 127.203, 239.954, 468.98", \
            "35.5371, 41.9626, 54.3943, 79.2497, 131.902, 242.637, 470.166" \
          );
        }
      }
    }
    /* lock detector on the reference clock, with the same drive */
    pin (lock) {
      direction : output;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      max_capacitance : 184.32;
      timing () {
        related_pin : "ref_clk";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "33.5128, 39.4729, 49.7849, 68.8996, 106.243, 180.491, 328.688", \
            "35.2431, 41.2353, 51.5408, 70.6716, 108.036, 182.248, 330.449", \
            "38.878, 44.8562, 55.1494, 74.2905, 111.627, 185.888, 334.085", \
            "46.5593, 52.5005, 62.7893, 81.939, 119.336, 193.587, 341.807", \
            "59.8078, 65.8752, 76.1721, 95.2065, 132.663, 206.858, 355.043", \
            "78.3359, 84.8688, 95.4042, 114.652, 151.977, 226.092, 374.238", \
            "103.817, 111.04, 122.401, 141.885, 179.146, 253.25, 400.913" \
          );
        }
        rise_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "21.1226, 30.8756, 50.4942, 90.6077, 172.279, 337.1, 667.592", \
            "21.17, 30.8704, 50.4682, 90.6152, 172.275, 337.1, 667.594", \
            "21.1239, 30.8572, 50.466, 90.6071, 172.274, 337.099, 667.593", \
            "21.3165, 31.0114, 50.5631, 90.6349, 172.275, 337.1, 667.595", \
            "23.3247, 32.5692, 51.5806, 91.1794, 172.47, 337.1, 667.593", \
            "27.6549, 36.5602, 54.7338, 93.1301, 173.45, 337.429, 667.66", \
            "34.6526, 43.2583, 60.2014, 97.2158, 176.317, 338.614, 668.099" \
          );
        }
        cell_fall (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "39.754, 45.3062, 54.242, 69.6961, 98.4042, 154.572, 266.457", \
            "41.3493, 46.899, 55.8737, 71.2988, 99.9874, 156.179, 268.107", \
            "44.8485, 50.4083, 59.4001, 74.8202, 103.532, 159.745, 271.653", \
            "52.3152, 57.8161, 66.8055, 82.2616, 110.973, 167.198, 279.097", \
            "66.2139, 71.813, 80.8017, 96.1431, 124.639, 180.904, 293.059", \
            "86.3026, 92.5362, 102.195, 118.1, 146.905, 202.523, 314.259", \
            "112.779, 119.771, 130.383, 147.168, 176.588, 232.386, 343.491" \
          );
        }
        fall_transition (drive_template) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "20.69, 27.873, 41.6385, 69.0884, 124.965, 238.861, 468.733", \
            "20.7223, 27.8497, 41.6236, 69.0626, 124.982, 238.859, 468.73", \
            "20.6975, 27.829, 41.577, 69.0218, 124.986, 238.854, 468.732", \
            "20.7515, 27.903, 41.6247, 69.07, 124.998, 238.857, 468.73", \
            "22.493, 29.2259, 42.5346, 69.6316, 125.362, 239.004, 468.731", \
            "27.7015, 34.2444, 46.9638, 72.9077, 127.203, 239.954, 468.98", \
            "35.5371, 41.9626, 54.3943, 79.2497, 131.902, 242.637, 470.166" \
          );
        }
      }
    }
  }
}
