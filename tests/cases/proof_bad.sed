s/rx_tready <= room && ((runt_count == '0) || (due == '0));/rx_tready <= room;/
