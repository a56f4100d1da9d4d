/^    pin("clk_b") {$/,/^    }$/{/^      \/\* minimum period /,/^      }$/d}
