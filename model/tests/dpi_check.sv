// Drives the C interface of the model through DPI, as a testbench would.
module dpi_check;

  import "DPI-C" function chandle tmb_model_create();
  import "DPI-C" function void tmb_model_destroy(input chandle model);
  import "DPI-C" function void tmb_model_set_threshold(input chandle model, input int unsigned threshold);
  import "DPI-C" function void tmb_model_step_packed(input chandle model, input bit [383:0] lanes,
      input int unsigned lane_used, input bit [111:0] gem, input int unsigned gem_used, output bit [63:0] primitives);
  import "DPI-C" function void tmb_model_winner(input chandle model, input int unsigned index, output int unsigned found,
      output int unsigned key, output int unsigned template_index, output int unsigned rank);
  import "DPI-C" function longint unsigned tmb_model_third_key_cases(input chandle model);
  import "DPI-C" function int unsigned tmb_primitive_check(input int unsigned word);
  import "DPI-C" function chandle tmb_generator_create(input longint unsigned seed);
  import "DPI-C" function void tmb_generator_destroy(input chandle generator);
  import "DPI-C" function void tmb_generator_configure(input chandle generator, input real track_rate,
      input real slope_min, input real slope_max, input real scattering, input real background_density,
      input real late_fraction);
  import "DPI-C" function int unsigned tmb_generator_next_packed(input chandle generator, output bit [383:0] lanes,
      output bit [111:0] gem);
  import "DPI-C" function int unsigned tmb_generator_truth_count(input chandle generator);
  import "DPI-C" function void tmb_generator_truth(input chandle generator, input int unsigned index, output int key,
      output int slope_eighths, output int unsigned layers, output int unsigned late);

  chandle model;
  chandle generator;
  bit [383:0] lanes;
  bit [111:0] gem;
  bit [63:0] primitives;
  int unsigned bx;
  int unsigned found, key, template_index, rank;
  int truth_key, slope_eighths;
  int unsigned layers, late;
  int fired;
  int tracks;

  initial begin
    model = tmb_model_create();
    generator = tmb_generator_create(64'd5);
    tmb_generator_configure(generator, 0.5, -3.0, 3.0, 0.3, 0.5, 0.1);
    fired = 0;
    tracks = 0;

    for (int crossing = 0; crossing < 400; crossing++) begin
      bx = tmb_generator_next_packed(generator, lanes, gem);
      if (bx != crossing % 3564) $fatal(1, "crossing number %0d at crossing %0d", bx, crossing);
      for (int index = 0; index < tmb_generator_truth_count(generator); index++) begin
        tmb_generator_truth(generator, index, truth_key, slope_eighths, layers, late);
        if (truth_key < -40 || truth_key > 167 || layers > 63) $fatal(1, "bad truth");
        tracks++;
      end

      tmb_model_step_packed(model, lanes, 32'hFFFF_FFFF, gem, 1, primitives);
      for (int p = 0; p < 2; p++) begin
        if (tmb_primitive_check(primitives[32*p +: 32]) == 0) $fatal(1, "primitive check at crossing %0d", crossing);
        tmb_model_winner(model, p, found, key, template_index, rank);
        if (found != {31'd0, primitives[32*p+31]}) $fatal(1, "winner and primitive disagree");
        if (found != 0 && key != {25'd0, primitives[32*p+15 +: 7]}) $fatal(1, "winner key");
        if (found != 0) fired++;
      end
    end

    if (fired < 50 || tracks < 100) $fatal(1, "only %0d primitives for %0d tracks", fired, tracks);
    $display("dpi check passed: %0d tracks, %0d primitives, %0d third-key cases", tracks, fired,
             tmb_model_third_key_cases(model));
    tmb_model_destroy(model);
    tmb_generator_destroy(generator);
    $finish;
  end

endmodule
