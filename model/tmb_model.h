#pragma once

#include <array>
#include <bitset>
#include <cstdint>
#include <vector>

#include "generated/gem_map_default.h"
#include "generated/lut_default.h"
#include "generated/templates.h"

namespace tmb {

// SIZES
constexpr int lane_count = 32;
constexpr int cathode_layers = 6;
constexpr int image_layers = 8;
constexpr int half_strips = 128;
constexpr int key_layer = 2;
constexpr int gem_slot_count = 8;
constexpr int gem_map_size = 2048;
constexpr int lut_size = 2048;
constexpr int ghost_reach = 2;
constexpr int slice_count = 3;
constexpr int slice_first_key[slice_count + 1] = {0, 43, 86, 128};
constexpr int crossings_per_orbit = 3564;
constexpr int window_half_width[image_layers] = {1, 1, 0, 1, 1, 1, 2, 2};

using HitRow = std::bitset<half_strips>;
using CathodeHits = std::array<HitRow, cathode_layers>;

// LANE WORD
uint16_t encode_lane_word(unsigned bx2, unsigned triad6);
bool check_lane_word(uint16_t word, unsigned expected_bx2);

// TRIAD DECODER
class TriadDecoder {
public:
    enum class State : uint8_t { guard, guard_one_zero, armed, start_seen, strip_seen };

    TriadDecoder() { reset(); }
    void reset();
    CathodeHits step(const std::array<uint16_t, lane_count>& lane_words, uint32_t lane_used);
    State state(int lane, int layer) const { return streams_[lane][layer].state; }

private:
    struct Stream {
        State state;
        uint8_t strip;
    };
    std::array<std::array<Stream, cathode_layers>, lane_count> streams_;
};

// STRETCHER
class Stretcher {
public:
    Stretcher() { reset(); }
    void reset();
    CathodeHits step(const CathodeHits& decoded, unsigned stretch);

private:
    std::array<std::array<uint8_t, half_strips>, cathode_layers> count_;
};

// GEM
struct GemCluster {
    unsigned partition;
    unsigned pad;
    unsigned size;
};

enum class GemSlotStatus { cluster, empty_good, empty_bad_check, empty_wrong_crossing };

GemCluster decode_gem_slot(uint16_t slot);
uint16_t encode_gem_cluster(unsigned partition, unsigned pad, unsigned size);
uint16_t encode_gem_empty(unsigned bx6);
bool gem_slot_is_empty(uint16_t slot);
GemSlotStatus gem_slot_status(uint16_t slot, unsigned expected_bx6);

class GemMap {
public:
    GemMap() { load_default(); }
    void load_default();
    void set_entry(int slot, unsigned address, uint8_t value);
    uint8_t entry(int slot, unsigned address) const { return table_[slot][address & 0x7FF]; }
    HitRow cluster_mask(int slot, uint16_t cluster) const;

private:
    std::array<std::array<uint8_t, gem_map_size>, gem_slot_count> table_;
};

std::array<HitRow, 2> gem_layers(const std::array<uint16_t, gem_slot_count>& slots, bool gem_used,
                                 const GemMap& map);

// IMAGE
struct Image {
    std::array<HitRow, image_layers> layer;

    bool hit(int layer_index, int half_strip) const
    {
        return half_strip >= 0 && half_strip < half_strips && layer[layer_index][half_strip];
    }
    void set(int layer_index, int half_strip) { layer[layer_index].set(half_strip); }
    std::array<uint32_t, 32> to_bus() const;
    static Image from_bus(const std::array<uint32_t, 32>& bus);
};

Image compose_image(const CathodeHits& cathode, const std::array<HitRow, 2>& gem);

// SCORING
struct KeyScore {
    uint16_t rank;
    uint8_t count;
    uint8_t weight_sum;
    uint8_t template_index;
};

using KeyScores = std::array<KeyScore, half_strips>;

bool window_hit(const Image& image, int key, int template_index, int layer);
KeyScores score_keys(const Image& image, uint32_t weights);
std::array<bool, half_strips> ghost_cancel(const KeyScores& scores);

// SELECTION
struct Winner {
    bool found = false;
    int key = 0;
    int template_index = 0;
    int rank = 0;
    int count = 0;
};

struct SelectorCounters {
    uint64_t third_key_cases = 0;   // top-two key removed at the merge, third key usable
    uint64_t sends_lost = 0;        // keys a single-step selection would have sent
    uint64_t merge_removals = 0;
};

class Selector {
public:
    Selector() { reset(); }
    void reset();
    std::array<Winner, 2> step(const KeyScores& scores, unsigned threshold, unsigned stretch);

    const SelectorCounters& counters() const { return counters_; }
    const std::array<std::array<Winner, 2>, slice_count>& slice_winners() const { return slice_winners_; }
    const std::array<bool, half_strips>& cancelled() const { return cancelled_; }
    bool dead_before_merge(int key) const { return dead_through_[key] >= crossing_; }

private:
    struct Sent {
        int key;
        unsigned stretch;
    };

    int64_t crossing_;
    std::array<int64_t, half_strips> dead_through_;
    std::vector<Sent> previous_;
    SelectorCounters counters_;
    std::array<std::array<Winner, 2>, slice_count> slice_winners_;
    std::array<bool, half_strips> cancelled_;
};

// LOOKUP AND PRIMITIVE
unsigned lookup_address(const Image& image, int key, int template_index);

class LookupTables {
public:
    LookupTables() { load_default(); }
    void load_default();
    void set_entry(int template_index, unsigned address, uint32_t value);
    uint32_t entry(int template_index, unsigned address) const { return table_[template_index][address & 0x7FF]; }

private:
    std::array<std::array<uint32_t, lut_size>, template_count> table_;
};

uint32_t primitive_check_bits(uint32_t word);
uint32_t make_primitive(const Winner& winner, const Image& image, const LookupTables& tables);
bool check_primitive(uint32_t word);
std::array<uint16_t, 2> primitive_halves(uint32_t word);
uint32_t primitive_from_halves(uint16_t first, uint16_t second);

struct PrimitiveFields {
    bool valid;
    unsigned count;
    unsigned template_index;
    unsigned key;
    int position;
    int bend;
    bool gem_match;
    unsigned check;
};

PrimitiveFields unpack_primitive(uint32_t word);

// WHOLE TRIGGER PATH
struct CrossingInput {
    std::array<uint16_t, lane_count> lane_words{};
    uint32_t lane_used = 0;
    std::array<uint16_t, gem_slot_count> gem_slots{};
    bool gem_used = false;
};

struct CrossingOutput {
    std::array<uint32_t, 2> primitive{};
    Image image;
    KeyScores scores{};
    std::array<Winner, 2> winners{};
};

class TriggerModel {
public:
    TriggerModel() { reset(); }

    // Registers return to their reset values, while the tables are memories and keep their contents.
    void reset();
    CrossingOutput step(const CrossingInput& input);

    // A crossing read but not scored. The triad decoder and the hit stretch
    // step, and the selection keeps the crossing before as the previous one.
    void skip(const CrossingInput& input);

    void set_weights(uint32_t value) { weights_ = value; }
    void set_threshold(unsigned value) { threshold_ = value & 0xF; }
    void set_stretch(unsigned value) { stretch_ = value & 0x7; }
    void set_lut_entry(int template_index, unsigned address, uint32_t value) { tables_.set_entry(template_index, address, value); }
    void set_gem_map_entry(int slot, unsigned address, uint8_t value) { gem_map_.set_entry(slot, address, value); }

    uint32_t weights() const { return weights_; }
    unsigned threshold() const { return threshold_; }
    unsigned stretch() const { return stretch_; }
    const Selector& selector() const { return selector_; }
    const LookupTables& tables() const { return tables_; }
    const GemMap& gem_map() const { return gem_map_; }

private:
    uint32_t weights_ = 0x11111111;
    unsigned threshold_ = 5;
    unsigned stretch_ = 3;
    TriadDecoder decoder_;
    Stretcher stretcher_;
    GemMap gem_map_;
    Selector selector_;
    LookupTables tables_;
};

}  // namespace tmb
