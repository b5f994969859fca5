# Bit-exact trigger model

The model follows the trigger path of the note *Data formats and trigger algorithm* one crossing at a time, from the 32 lane words and the 8 GEM slots of a crossing to its two primitives. Every stage is a function or a small class of its own, so a unit testbench can drive an RTL unit and the matching stage with the same inputs. The model has no pipeline latency. The primitives of a crossing come out of the same `step`, and a testbench shifts them by the fixed latency of the RTL.

It is plain C++17 with the standard library only, in namespace `tmb`. The template centres, the default lookup tables and the default GEM map are compiled in from `generated/`, which `tools/gen_tables.py` writes together with the RTL's copies in `rtl/generated/`.

## Stages

| Stage | Functions and classes | State |
|---|---|---|
| Lane word | `encode_lane_word(bx2, triad6)`, `check_lane_word(word, expected_bx2)` | none |
| Triad decoding | `TriadDecoder::step(lane_words, lane_used)` gives the 6 x 128 half-strips decoded in this crossing | four states per stream, plus the strip bit |
| Hit stretch | `Stretcher::step(decoded, stretch)` | a count per half-strip |
| GEM | `decode_gem_slot`, `encode_gem_cluster`, `encode_gem_empty`, `gem_slot_status(slot, expected_bx6)`, `GemMap`, `gem_layers(slots, gem_used, map)` | map tables |
| Image | `compose_image`, `Image::to_bus`, `Image::from_bus` (bit `128L + h`) | none |
| Scoring | `score_keys(image, weights)` gives rank, count, weight sum and kept template per key | none |
| Ghost cancellation | `ghost_cancel(scores)` | none |
| Selection | `Selector::step(scores, threshold, stretch)` with both steps and the dead time, `Selector::reset()` | dead keys, keys sent in the previous crossing, counters |
| Lookup | `lookup_address(image, key, template)`, `LookupTables` | tables |
| Primitive | `make_primitive`, `check_primitive`, `unpack_primitive`, `primitive_halves` (pins of the first and second half) | none |
| Whole path | `TriggerModel::step(CrossingInput)` returns `CrossingOutput` with the primitives, image, key scores and winners | all of the above |
| Skipped crossing | `TriggerModel::skip(CrossingInput)` steps the triad decoder and hit stretch only, as the path does for a crossing read too soon after the last | decoder and stretch |

`TriggerModel` has setters for the weights, threshold, stretch, lookup entries and GEM map entries, as the host would write them. `reset()` returns the registers to their reset values (weights `0x11111111`, threshold 5, stretch 3) and clears the pipeline state, while the tables keep their contents like the block RAMs do.

## Points the format note leaves open

We made these choices. The RTL must make the same ones, and the unit tests pin each of them.

- A word that is not used puts its streams back into the guard state with no zeros counted, so the two zeros that arm a stream always come from consecutive used words.
- The GEM layers are not stretched. A cluster is in the image only in the crossing whose slots carry it, and the generator places it in the crossing in which the track's on-time triads decode.
- `check_primitive` accepts the all-zero word and rejects any other word with the valid bit low.
- Register values outside the specified ranges are used as they are. A stretch of 0 keeps no hit and gives no dead time, and a threshold above 8 never fires.

The selector keeps three counters. `merge_removals` counts slice winners dropped at the merge because they lie within two keys of a key sent in the previous crossing. `third_key_cases` counts slices that lost a winner that way while holding a third candidate outside that reach, which is the case the format note describes. `sends_lost` counts keys that a single-step selection with the same dead keys would have sent and the two-step selection did not.

## Generated tables

`tools/gen_tables.py` takes the number of templates as its only option (16 by default, 17 for the later release). Template 0 is straight, and each slope magnitude of 0.5 to 4 half-strips per layer then gives a positive and a negative template, so the sixteen templates stop at +4 and the seventeenth is -4. The centre of cathode layer L is the slope times (L - 2), rounded half away from zero. Both GEM layers sit at an effective position of -3 layer spacings from the key layer, one spacing in front of layer 0. The reach is 14 half-strips for both 16 and 17 templates.

The default lookup entry of an address places each encoded hit at its half-strip offset from the key and fits a least-squares line against the layer offset. The fine position is the line at layer 2 and the bend is its slope, both in 1/8 half-strip, rounded half away from zero and saturated to 4 and 6 signed bits. With fewer than two hits the template's own slope is the bend, and the fine position is the line of that slope through the single hit, taken at layer 2 and saturated, or 0 without a hit. Note that a slope of +4 saturates at a bend of +31 (3.875 half-strips per layer), while -4 fits.

The default GEM map sends pad p of every partition to half-strip floor((2p + 1) x 128 / 384), the half-strip under the pad's centre, with the valid bit set. Pad codes 192 to 255 are invalid.

| File | Content |
|---|---|
| `rtl/generated/templates.vh` | `NUM_TEMPLATES`, `TEMPLATE_REACH`, `TEMPLATE_CENTRES` |
| `rtl/generated/lut_default_tNN.mem` | 2,048 lines of 18 bits for template NN |
| `rtl/generated/gem_map_default.mem` | 2,048 lines of 8 bits, the same for every slot |
| `model/generated/templates.h`, `lut_default.h`, `gem_map_default.h` | the same data for the model |

## Event generator

`EventGenerator` makes tracks with a slope and a position at the key layer, moves each layer's hit by Gaussian scattering, drops layers by efficiency, delays a share of layers by one crossing, adds random background hits and GEM clusters, and encodes everything into triads and lane words that carry a running front-end crossing number. A track started in crossing n sends its triads in crossings n to n + 2 (late layers one crossing later), and its GEM clusters and its truth come with crossing n + 2, in which the on-time triads decode. A hit whose stream is still sending an earlier triad is dropped and counted, as the front end would. Tracks can also be placed by hand with `add_track`.

Random numbers come from `std::mt19937_64` through our own uniform and Gaussian conversions (the Gaussian is the sum of twelve uniforms), so a seed gives the same events with every standard library.

| Setting | Default | Meaning |
|---|---|---|
| `track_rate` | 0 | mean tracks per crossing, from 8 trials per crossing |
| `track_period` | 0 | one track every this many crossings instead, when not 0 |
| `slope_min`, `slope_max` | -4, 4 | uniform slope range in half-strips per layer |
| `position_min`, `position_max` | 0, 128 | uniform range of the position at layer 2 |
| `scattering` | 0.3 | sigma of the per-layer jitter in half-strips |
| `layer_efficiency`, `gem_efficiency` | 1, 1 | chance that a layer gives a hit |
| `late_fraction` | 0 | chance that a cathode layer arrives one crossing late |
| `background_density` | 0 | random hits per cathode layer per crossing |
| `gem_background` | 0 | random clusters per GEM layer per crossing |
| `first_bx` | 0 | front-end crossing number of the first crossing |

## C interface

`tmb_api.h` wraps the model and the generator for a C testbench or for Verilator DPI. Handles are `void*` so that they pass as a `chandle`. The packed calls use the readout row layout, with lane l in bits 12l + 11 to 12l of twelve 32-bit words and GEM slot s in bits 14s + 13 to 14s of four words, so they map onto `bit [383:0]` and `bit [111:0]` arguments. `tests/dpi_check.sv` shows the import declarations.

| Function | Use |
|---|---|
| `tmb_model_create`, `tmb_model_destroy`, `tmb_model_reset` | model instance |
| `tmb_model_set_weights`, `_set_threshold`, `_set_stretch`, `_set_lut_entry`, `_set_gem_map_entry` | host configuration |
| `tmb_model_step(model, lane_words[32], lane_used, gem_slots[8], gem_used, primitives[2])` | one crossing |
| `tmb_model_step_packed(model, lanes[12], lane_used, gem[4], gem_used, primitives[2])` | one crossing, packed |
| `tmb_model_image`, `tmb_model_key_score`, `tmb_model_winner` | results of the last crossing |
| `tmb_model_third_key_cases` | selector counter |
| `tmb_lane_word_check`, `tmb_primitive_check` | format checks |
| `tmb_generator_create(seed)`, `tmb_generator_destroy`, `tmb_generator_configure`, `tmb_generator_add_track` | generator instance and settings |
| `tmb_generator_next(generator, lane_words[32], gem_slots[8])`, `tmb_generator_next_packed` | next crossing, returns its front-end crossing number |
| `tmb_generator_truth_count`, `tmb_generator_truth` | tracks whose on-time triads decode in that crossing |

## Building and checks

The build folder defaults to `../build/model` and is set with `BUILD=`. It is created when missing.

| Command | Result |
|---|---|
| `make -C model` | library, test runner and study program |
| `make -C model test` | unit tests, the C header compiled as C11, the committed tables compared with a fresh run of the generator, and the DPI check built and run in Verilator |
| `make -C model study` | the study with its fixed seed, also written to `study.txt` in the build folder |
| `make -C model tables` | rewrites the committed tables |

The test runner prints one line for every failing test and ends with `N passed, N failed`. It exits with an error when a test fails or when no test ran.
