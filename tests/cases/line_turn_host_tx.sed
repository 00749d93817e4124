s/^        if (chosen_source == LINE1)$/        if (!(chosen_source == LINE1))/
