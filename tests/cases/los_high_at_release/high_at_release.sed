s/los_last <= '1;/los_last <= '0;/
