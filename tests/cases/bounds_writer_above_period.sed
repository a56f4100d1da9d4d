/^    pin("clk_a") {$/,/^    }$/{/timing_type : minimum_period;/,/^      }$/s/values("[0-9.]*")/values("1206.5")/}
