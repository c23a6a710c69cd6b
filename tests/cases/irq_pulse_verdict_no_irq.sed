# irq from IRQ_STATUS and IRQ_ENABLE alone
s/irq <= |(irq_status & irq_enable);/irq <= |(irq_status[7:0] \& irq_enable[7:0]);/
