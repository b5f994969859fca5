#include "tmb_api.h"

#include <cmath>

#include "event_generator.h"
#include "tmb_model.h"

namespace {

struct ModelHandle {
    tmb::TriggerModel model;
    tmb::CrossingOutput last;
};

struct GeneratorHandle {
    explicit GeneratorHandle(uint64_t seed) : generator(seed) {}
    tmb::EventGenerator generator;
    tmb::GeneratedCrossing last;
};

ModelHandle* model_of(void* handle) { return static_cast<ModelHandle*>(handle); }
GeneratorHandle* generator_of(void* handle) { return static_cast<GeneratorHandle*>(handle); }

uint32_t field(const uint32_t* words, int low, int width)
{
    uint32_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        value |= ((words[(low + bit) / 32] >> ((low + bit) % 32)) & 1u) << bit;
    return value;
}

void set_field(uint32_t* words, int low, int width, uint32_t value)
{
    for (int bit = 0; bit < width; ++bit) {
        uint32_t mask = 1u << ((low + bit) % 32);
        if ((value >> bit) & 1)
            words[(low + bit) / 32] |= mask;
        else
            words[(low + bit) / 32] &= ~mask;
    }
}

void run_step(ModelHandle* handle, const tmb::CrossingInput& input, uint32_t* primitives)
{
    handle->last = handle->model.step(input);
    primitives[0] = handle->last.primitive[0];
    primitives[1] = handle->last.primitive[1];
}

}  // namespace

extern "C" {

// MODEL

void* tmb_model_create(void) { return new ModelHandle(); }
void tmb_model_destroy(void* model) { delete model_of(model); }
void tmb_model_reset(void* model) { model_of(model)->model.reset(); }

void tmb_model_set_weights(void* model, uint32_t weights) { model_of(model)->model.set_weights(weights); }
void tmb_model_set_threshold(void* model, uint32_t threshold) { model_of(model)->model.set_threshold(threshold); }
void tmb_model_set_stretch(void* model, uint32_t stretch) { model_of(model)->model.set_stretch(stretch); }

void tmb_model_set_lut_entry(void* model, uint32_t template_index, uint32_t address, uint32_t value)
{
    if (template_index < static_cast<uint32_t>(tmb::template_count))
        model_of(model)->model.set_lut_entry(static_cast<int>(template_index), address, value);
}

void tmb_model_set_gem_map_entry(void* model, uint32_t slot, uint32_t address, uint32_t value)
{
    if (slot < static_cast<uint32_t>(tmb::gem_slot_count))
        model_of(model)->model.set_gem_map_entry(static_cast<int>(slot), address, static_cast<uint8_t>(value));
}

void tmb_model_step(void* model, const uint16_t* lane_words, uint32_t lane_used, const uint16_t* gem_slots,
                    uint32_t gem_used, uint32_t* primitives)
{
    tmb::CrossingInput input;
    for (int lane = 0; lane < tmb::lane_count; ++lane)
        input.lane_words[lane] = lane_words[lane];
    for (int slot = 0; slot < tmb::gem_slot_count; ++slot)
        input.gem_slots[slot] = gem_slots[slot];
    input.lane_used = lane_used;
    input.gem_used = gem_used != 0;
    run_step(model_of(model), input, primitives);
}

void tmb_model_step_packed(void* model, const uint32_t* lanes, uint32_t lane_used, const uint32_t* gem,
                           uint32_t gem_used, uint32_t* primitives)
{
    tmb::CrossingInput input;
    for (int lane = 0; lane < tmb::lane_count; ++lane)
        input.lane_words[lane] = static_cast<uint16_t>(field(lanes, 12 * lane, 12));
    for (int slot = 0; slot < tmb::gem_slot_count; ++slot)
        input.gem_slots[slot] = static_cast<uint16_t>(field(gem, 14 * slot, 14));
    input.lane_used = lane_used;
    input.gem_used = gem_used != 0;
    run_step(model_of(model), input, primitives);
}

void tmb_model_image(void* model, uint32_t* image)
{
    std::array<uint32_t, 32> bus = model_of(model)->last.image.to_bus();
    for (int i = 0; i < 32; ++i)
        image[i] = bus[i];
}

void tmb_model_key_score(void* model, uint32_t key, uint32_t* rank, uint32_t* template_index)
{
    const tmb::KeyScore& score = model_of(model)->last.scores[key & 0x7F];
    *rank = score.rank;
    *template_index = score.template_index;
}

void tmb_model_winner(void* model, uint32_t index, uint32_t* found, uint32_t* key, uint32_t* template_index,
                      uint32_t* rank)
{
    const tmb::Winner& winner = model_of(model)->last.winners[index & 1];
    *found = winner.found;
    *key = static_cast<uint32_t>(winner.key);
    *template_index = static_cast<uint32_t>(winner.template_index);
    *rank = static_cast<uint32_t>(winner.rank);
}

unsigned long long tmb_model_third_key_cases(void* model)
{
    return model_of(model)->model.selector().counters().third_key_cases;
}

uint32_t tmb_lane_word_check(uint32_t word, uint32_t expected_bx2)
{
    return word <= 0xFFF && tmb::check_lane_word(static_cast<uint16_t>(word), expected_bx2);
}

uint32_t tmb_primitive_check(uint32_t word) { return tmb::check_primitive(word); }

// GENERATOR

void* tmb_generator_create(unsigned long long seed) { return new GeneratorHandle(seed); }
void tmb_generator_destroy(void* generator) { delete generator_of(generator); }

void tmb_generator_configure(void* generator, double track_rate, double slope_min, double slope_max,
                             double scattering, double background_density, double late_fraction)
{
    tmb::GeneratorConfig config = generator_of(generator)->generator.config();
    config.track_rate = track_rate;
    config.slope_min = slope_min;
    config.slope_max = slope_max;
    config.scattering = scattering;
    config.background_density = background_density;
    config.late_fraction = late_fraction;
    generator_of(generator)->generator.set_config(config);
}

void tmb_generator_add_track(void* generator, double position, double slope, uint32_t late_mask)
{
    generator_of(generator)->generator.add_track(position, slope, static_cast<uint8_t>(late_mask));
}

uint32_t tmb_generator_next(void* generator, uint16_t* lane_words, uint16_t* gem_slots)
{
    GeneratorHandle* handle = generator_of(generator);
    handle->last = handle->generator.next();
    for (int lane = 0; lane < tmb::lane_count; ++lane)
        lane_words[lane] = handle->last.lane_words[lane];
    for (int slot = 0; slot < tmb::gem_slot_count; ++slot)
        gem_slots[slot] = handle->last.gem_slots[slot];
    return handle->last.bx;
}

uint32_t tmb_generator_next_packed(void* generator, uint32_t* lanes, uint32_t* gem)
{
    GeneratorHandle* handle = generator_of(generator);
    handle->last = handle->generator.next();
    for (int i = 0; i < 12; ++i)
        lanes[i] = 0;
    for (int i = 0; i < 4; ++i)
        gem[i] = 0;
    for (int lane = 0; lane < tmb::lane_count; ++lane)
        set_field(lanes, 12 * lane, 12, handle->last.lane_words[lane]);
    for (int slot = 0; slot < tmb::gem_slot_count; ++slot)
        set_field(gem, 14 * slot, 14, handle->last.gem_slots[slot]);
    return handle->last.bx;
}

uint32_t tmb_generator_truth_count(void* generator)
{
    return static_cast<uint32_t>(generator_of(generator)->last.tracks.size());
}

void tmb_generator_truth(void* generator, uint32_t index, int32_t* key, int32_t* slope_eighths,
                         uint32_t* layers, uint32_t* late)
{
    const tmb::TrackTruth& truth = generator_of(generator)->last.tracks.at(index);
    *key = truth.key;
    *slope_eighths = static_cast<int32_t>(std::lround(truth.slope * 8.0));
    *layers = truth.layers;
    *late = truth.late;
}

}  // extern "C"
