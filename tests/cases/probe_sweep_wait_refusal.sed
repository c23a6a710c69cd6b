# The refusal of an access already handed to the core returns 0, as before release 1.3.1
/^        APB_WAIT: begin/,/^        end/s/prdata <= RESET_REFUSAL;/prdata <= 32'b0;/
