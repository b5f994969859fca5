#include "../event_generator.h"
#include "../tmb_api.h"
#include "../tmb_model.h"
#include "test_runner.h"

using namespace tmb;

namespace {

GeneratorConfig quiet_config()
{
    GeneratorConfig config;
    config.scattering = 0.0;
    return config;
}

}  // namespace

// GENERATOR

TEST(generator_is_deterministic)
{
    GeneratorConfig config;
    config.track_rate = 1.5;
    config.background_density = 2.0;
    config.late_fraction = 0.2;
    config.gem_background = 0.5;
    EventGenerator first(7, config), second(7, config), other(8, config);
    bool differs = false;
    for (int crossing = 0; crossing < 500; ++crossing) {
        GeneratedCrossing a = first.next(), b = second.next(), c = other.next();
        EXPECT(a.lane_words == b.lane_words && a.gem_slots == b.gem_slots);
        EXPECT_EQ(a.tracks.size(), b.tracks.size());
        differs = differs || a.lane_words != c.lane_words;
    }
    EXPECT(differs);
}

TEST(generator_words_pass_checks)
{
    GeneratorConfig config;
    config.track_rate = 1.0;
    config.background_density = 4.0;
    config.first_bx = 3560;
    EventGenerator generator(3, config);
    std::vector<unsigned> crossings;
    for (int crossing = 0; crossing < 200; ++crossing) {
        GeneratedCrossing out = generator.next();
        crossings.push_back(out.bx);
        for (uint16_t word : out.lane_words)
            EXPECT(check_lane_word(word, out.bx & 3));
        for (uint16_t slot : out.gem_slots) {
            GemSlotStatus status = gem_slot_status(slot, out.bx & 0x3F);
            EXPECT(status == GemSlotStatus::cluster || status == GemSlotStatus::empty_good);
        }
    }
    EXPECT_EQ(crossings[3], 3563u);
    EXPECT_EQ(crossings[4], 0u);
}

TEST(generator_triads_decode_to_track)
{
    EventGenerator generator(1, quiet_config());
    TriadDecoder decoder;
    for (int crossing = 0; crossing < 3; ++crossing)
        decoder.step(generator.next().lane_words, 0xFFFFFFFFu);

    generator.add_track(33.2, 1.0);
    CathodeHits all{};
    for (int crossing = 0; crossing < 3; ++crossing) {
        GeneratedCrossing out = generator.next();
        CathodeHits hits = decoder.step(out.lane_words, 0xFFFFFFFFu);
        for (int layer = 0; layer < cathode_layers; ++layer) {
            all[layer] |= hits[layer];
            EXPECT_EQ(hits[layer].count(), crossing == 2 ? 1u : 0u);
        }
        EXPECT_EQ(out.tracks.size(), crossing == 2 ? 1u : 0u);
    }
    for (int layer = 0; layer < cathode_layers; ++layer)
        EXPECT(all[layer][31 + layer]);
}

// WHOLE PATH

TEST(chain_straight_track)
{
    EventGenerator generator(5, quiet_config());
    TriggerModel model;
    for (int crossing = 0; crossing < 3; ++crossing)
        model.step(EventGenerator::crossing_input(generator.next()));

    generator.add_track(70.5, 0.0);
    std::vector<uint32_t> primitives;
    for (int crossing = 0; crossing < 8; ++crossing) {
        GeneratedCrossing in = generator.next();
        CrossingOutput out = model.step(EventGenerator::crossing_input(in));
        if (out.primitive[0])
            EXPECT_EQ(in.tracks.size(), 1u);
        for (uint32_t word : out.primitive)
            if (word)
                primitives.push_back(word);
    }

    // Count 8, template 0, key 70, no bend or offset, GEM match, check 0xC
    EXPECT_EQ(primitives.size(), 1u);
    EXPECT(!primitives.empty() && primitives[0] == 0xC023001Cu);
}

TEST(late_layer_does_not_fire_twice)
{
    // Layer 2 arrives one crossing late. The on-time layers fire key 59, and
    // in the next crossing key 60 outranks it but is inside the dead zone.
    EventGenerator generator(2, quiet_config());
    TriggerModel model;
    for (int crossing = 0; crossing < 3; ++crossing)
        model.step(EventGenerator::crossing_input(generator.next()));

    generator.add_track(60.5, 0.0, 1 << 2);
    std::vector<uint32_t> primitives;
    bool neighbour_outranks = false;
    bool fired = false;
    for (int crossing = 0; crossing < 10; ++crossing) {
        CrossingInput input = EventGenerator::crossing_input(generator.next());
        input.gem_used = false;
        CrossingOutput out = model.step(input);
        if (fired && out.scores[60].rank > out.scores[59].rank && !model.selector().cancelled()[60])
            neighbour_outranks = true;
        fired = fired || out.primitive[0] != 0;
        for (uint32_t word : out.primitive)
            if (word)
                primitives.push_back(word);
    }

    EXPECT(neighbour_outranks);
    EXPECT_EQ(primitives.size(), 1u);
    if (!primitives.empty()) {
        EXPECT_EQ(unpack_primitive(primitives[0]).key, 59u);
        EXPECT_EQ(unpack_primitive(primitives[0]).count, 5u);
    }
}

TEST(skipped_crossing_track_sent_by_next)
{
    // A crossing that is skipped sends nothing and makes no key dead, so its
    // track, still held in the next image, fires one crossing late. The GEM
    // layers are left out because they are not held.
    EventGenerator generator(5, quiet_config());
    std::vector<CrossingInput> inputs;
    for (int crossing = 0; crossing < 3; ++crossing)
        inputs.push_back(EventGenerator::crossing_input(generator.next()));
    generator.add_track(40.5, 0.0);
    for (int crossing = 0; crossing < 8; ++crossing)
        inputs.push_back(EventGenerator::crossing_input(generator.next()));
    for (CrossingInput& input : inputs)
        input.gem_used = false;

    TriggerModel scored;
    std::vector<CrossingOutput> outputs;
    int fired = -1;
    for (size_t i = 0; i < inputs.size(); ++i) {
        outputs.push_back(scored.step(inputs[i]));
        if (fired < 0 && outputs.back().primitive[0])
            fired = static_cast<int>(i);
    }
    EXPECT(fired > 0 && fired + 1 < static_cast<int>(inputs.size()));
    if (fired <= 0 || fired + 1 >= static_cast<int>(inputs.size()))
        return;
    EXPECT_EQ(outputs[fired + 1].primitive[0], 0u);

    TriggerModel skipping;
    for (int i = 0; i <= fired + 1; ++i) {
        if (i == fired) {
            skipping.skip(inputs[i]);
            continue;
        }
        CrossingOutput out = skipping.step(inputs[i]);
        if (i < fired)
            EXPECT_EQ(out.primitive[0], outputs[i].primitive[0]);
        else
            EXPECT_EQ(out.primitive[0], outputs[fired].primitive[0]);
    }
}

TEST(model_reset_restores_registers)
{
    TriggerModel model;
    model.set_weights(0x12345678);
    model.set_threshold(7);
    model.set_stretch(6);
    model.set_lut_entry(3, 100, 0x12345);
    model.reset();
    EXPECT_EQ(model.weights(), 0x11111111u);
    EXPECT_EQ(model.threshold(), 5u);
    EXPECT_EQ(model.stretch(), 3u);
    EXPECT_EQ(model.tables().entry(3, 100), 0x12345u);
}

// C INTERFACE

TEST(c_interface_matches_model)
{
    GeneratorConfig config;
    config.track_rate = 1.0;
    config.slope_min = -3.0;
    config.slope_max = 3.0;
    config.scattering = 0.4;
    config.background_density = 1.0;
    config.late_fraction = 0.1;

    EventGenerator generator(11, config);
    TriggerModel model;
    model.set_threshold(5);

    void* c_generator = tmb_generator_create(11);
    void* packed_generator = tmb_generator_create(11);
    tmb_generator_configure(c_generator, 1.0, -3.0, 3.0, 0.4, 1.0, 0.1);
    tmb_generator_configure(packed_generator, 1.0, -3.0, 3.0, 0.4, 1.0, 0.1);
    void* c_model = tmb_model_create();
    void* packed_model = tmb_model_create();
    tmb_model_set_threshold(c_model, 5);
    tmb_model_set_threshold(packed_model, 5);

    int fired = 0;
    CrossingOutput last;
    for (int crossing = 0; crossing < 400; ++crossing) {
        GeneratedCrossing in = generator.next();
        CrossingOutput out = model.step(EventGenerator::crossing_input(in));
        last = out;

        uint16_t lanes[32], slots[8];
        uint32_t packed_lanes[12], packed_slots[4], primitives[2], packed_primitives[2];
        uint32_t bx = tmb_generator_next(c_generator, lanes, slots);
        uint32_t packed_bx = tmb_generator_next_packed(packed_generator, packed_lanes, packed_slots);
        EXPECT_EQ(bx, in.bx);
        EXPECT_EQ(packed_bx, in.bx);
        for (int lane = 0; lane < 32; ++lane) {
            EXPECT_EQ(lanes[lane], in.lane_words[lane]);
            int low = 12 * lane;
            uint64_t pair = packed_lanes[low / 32] | (low / 32 + 1 < 12 ? uint64_t(packed_lanes[low / 32 + 1]) << 32 : 0);
            EXPECT_EQ(static_cast<uint16_t>((pair >> (low % 32)) & 0xFFF), in.lane_words[lane]);
        }
        EXPECT_EQ(tmb_generator_truth_count(c_generator), in.tracks.size());

        tmb_model_step(c_model, lanes, 0xFFFFFFFFu, slots, 1, primitives);
        tmb_model_step_packed(packed_model, packed_lanes, 0xFFFFFFFFu, packed_slots, 1, packed_primitives);
        for (int p = 0; p < 2; ++p) {
            EXPECT_EQ(primitives[p], out.primitive[p]);
            EXPECT_EQ(packed_primitives[p], out.primitive[p]);
            EXPECT(tmb_primitive_check(primitives[p]));
            fired += primitives[p] != 0;
        }
    }
    EXPECT(fired > 50);

    uint32_t image[32];
    tmb_model_image(c_model, image);
    for (int i = 0; i < 32; ++i)
        EXPECT_EQ(image[i], last.image.to_bus()[i]);
    for (uint32_t key = 0; key < 128; ++key) {
        uint32_t rank = 0, template_index = 0;
        tmb_model_key_score(c_model, key, &rank, &template_index);
        EXPECT_EQ(rank, last.scores[key].rank);
        EXPECT_EQ(template_index, last.scores[key].template_index);
    }

    tmb_model_destroy(c_model);
    tmb_model_destroy(packed_model);
    tmb_generator_destroy(c_generator);
    tmb_generator_destroy(packed_generator);
}
