s/^ss: setup [0-9.]+ ps \(total [0-9.]+\)/ss: setup -12.4 ps (total -37.9)/
