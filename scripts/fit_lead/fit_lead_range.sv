// Integer fit against the floating-point fit of the reference model, by FIT_LEAD and template.
module fit_lead_range;
  import ferrite_model_pkg::*;

  localparam int PULSES = 400;
  localparam int LEAD_LAST = 20;

  real rise [6] = '{1.0, 2.0, 2.0, 4.0, 6.0, 8.0};
  real decay [6] = '{40.0, 30.0, 40.0, 40.0, 25.0, 40.0};

  initial begin
    ferrite_model model;
    bit [7:0]     mask;
    int           offset [8];
    int           t0;
    int           amp;
    real          t0_real;
    real          amp_real;
    real          start;
    real          height;
    real          error;
    int           misses;
    real          worst;
    int           seed;

    model = new();
    seed = 1;
    for (int shape = 0; shape < 6; shape++) begin
      model.make_template(0, rise[shape], decay[shape]);
      for (int band = 0; band < 2; band++) begin
        for (int lead = 0; lead <= LEAD_LAST; lead++) begin
          model.fit_lead = lead;
          misses = 0;
          worst = 0.0;
          void'($urandom(seed));
          for (int k = 0; k < PULSES; k++) begin
            start = 2.0 + 28.0 * ($urandom % 100000) / 100000.0;
            if (band == 0)
              height = 2800.0 + 13200.0 * ($urandom % 100000) / 100000.0;
            else
              height = 300.0 + 2500.0 * ($urandom % 100000) / 100000.0;
            model.pulse_crossings(0, height, start, mask, offset);
            if (mask == 8'd0)
              continue;
            model.fit_channel(mask, offset, 0, t0, amp);
            model.fit_channel_real(mask, offset, 0, t0_real, amp_real);
            error = t0 / 16.0 - t0_real;
            if (error < 0.0)
              error = -error;
            if (error > worst)
              worst = error;
            if (error > 1.0)
              misses++;
          end
          $display("range: rise %0.1f ns decay %0.1f ns heights %s lead %0d: %0d of %0d over one code, worst %0.3f codes",
                   rise[shape], decay[shape], band == 0 ? "2800-16000" : "300-2800", lead, misses,
                   PULSES, worst);
        end
      end
    end
    $finish;
  end
endmodule
